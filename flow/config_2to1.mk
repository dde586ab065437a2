# Layout settings of the 2:1 derivative. The stages keep release 1.4's
# settings; the outline, the macro rows and the pins are the derivative's
# own (DCAL 2:1 derivative plan), and a change for the derivative alone goes
# below, with the report that asked for it.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Outline
# Given by the slot, 2:1 with west and east as the short edges, and the same
# 2.16 um margin: 368 rows and 3,760 sites. The outline step only checks the
# starting utilization against it.
export DIE_AREA  = 0 0 207.360 103.680
export CORE_AREA = 2.160 2.160 205.200 101.520
export DCAL_ASPECT    = 2.0
export DCAL_FLOORPLAN = staggered

# Macro rows
# The capture row starts at the west strip and the table row this far east
# of the capture row's end, so that the rows do not overlap in x
export DCAL_ROW_STAGGER    = 2
export MACRO_PLACEMENT_TCL = $(DCAL_FLOW)/floorplan_2to1.tcl

# Pins
export FOOTPRINT_TCL = $(DCAL_FLOW)/pins_2to1.tcl

# Tools behind the build: synthesis, place and route, simulation, equivalence

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# Synthesis: gatesyn runs the script on the sources that design.json lists
# and writes DIR/dcal.v
SYNTH_SCRIPTS = tools/synth.tcl tools/dcal_inputs.tcl
SYNTH_COMMAND = $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1)

# Layout: OpenROAD-flow-scripts with laypnr in place of openroad
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(LAYPNR))

# Equivalence: eqcheck proves NETLIST against the RTL, guided by the
# synthesis stages, in DIR
EQUIVALENCE_COMMAND = tclsh tools/eqcheck.tcl $(1) $(2) $(3)

# The same with the netlist's clock gates read as load enables, for a gated
# netlist against the RTL it was gated from
GATED_EQUIVALENCE_COMMAND = DCAL_EQUIVALENCE_GATES=enables tclsh tools/eqcheck.tcl $(1) $(2) $(3)

# Pictures need a renderer, which laypnr lacks, so openroad draws them
PICTURE_TOOL ?= openroad

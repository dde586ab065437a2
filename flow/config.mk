# Layout settings for OpenROAD-flow-scripts, by stage

export DCAL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME     = dcal
export DESIGN_NICKNAME = dcal
export PLATFORM        = asap7

# Netlist and constraints, given by the top-level Makefile
export VERILOG_FILES   = $(DCAL_NETLIST)
export SDC_FILE        = $(DCAL_SDC)
export DCAL_SHIFT_SDC  = $(dir $(DCAL_SDC))dcal_shift.sdc

# Libraries and corners
# LVT comes first, so flops, taps, fill and tree buffers are LVT and
# repair reaches for SLVT only on late paths.
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = WC BC
DCAL_MACROS            = fakeram7_256x32 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(DCAL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DCAL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline is frozen with the RTL: the frozen netlist's 6,304 um2 of cells
# and 4,213 um2 of macros at 53% give a core of 174.96 x 115.20 um inside a
# 2.16 um margin (flow/outline.tcl derives it and writes the same figures to
# the build's outline.mk).
export DIE_AREA  = 0 0 179.280 119.520
export CORE_AREA = 2.160 2.160 177.120 117.360
export DCAL_UTILIZATION  = 53
export DCAL_WEST_STRIP   = 16
export DCAL_CHANNEL      = 14
export DCAL_PAIR_GAP     = 1.08
export DCAL_CORE_MARGIN  = 2.16
export MACRO_PLACE_HALO  = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export FOOTPRINT_TCL       = $(DCAL_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DCAL_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(DCAL_FLOW)/scan_swap.tcl
export PDN_TCL             = $(DCAL_FLOW)/pdn.tcl
export REMOVE_ABC_BUFFERS  = 0

# Routing layers: signals on M2 to M7, clocks on M5 to M7, supplies up to M9
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export DCAL_SIDE_PIN_LAYER   = $(IO_PLACER_H)
export DCAL_END_PIN_LAYER    = $(IO_PLACER_V)

# Placement
export PLACE_DENSITY                 = 0.62
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DCAL_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(DCAL_FLOW)/place_post.tcl
export DCAL_SCAN_CHAINS              = 16

# Clock tree
# One balanced tree of LVT buffers with a skew bound of its own; the wide
# rule goes on afterwards (flow/cts_post.tcl), and timing repair runs there
# in both modes once the constraints have been read with the tree's
# latencies. Copies of the clock muxes would move the root off the edge.
export CTS_ARGS               = -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
                                -max_skew 60 -apply_ndr none -sink_clustering_enable -repair_clock_nets \
                                -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DCAL_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(DCAL_FLOW)/cts_post.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export DCAL_CLOCK_PORT_BUFFER = BUFx4f_ASAP7_75t_L

# Lane outputs
# SLVT launch flops, inverters and port buffers on the data, and on the
# forwarded clock an SLVT gate, a delay line and a port buffer. The flops
# and the lane gate are the strongest of their kind, because the window at
# the pins narrows with every picosecond between the lane gate and a pin:
# the early side takes the smallest pin loads as well as the derate. Three
# buffers behind the forwarding gate put dac_ck about 10 ps behind the data
# at SS.
export DCAL_LAUNCH_FLOP       = SDFHx4_ASAP7_75t_SL
export DCAL_LANE_INVERTER     = INVx2_ASAP7_75t_SL
export DCAL_LANE_PORT_BUFFER  = BUFx6f_ASAP7_75t_SL
export DCAL_LANE_SCAN_BUFFER  = BUFx2_ASAP7_75t_L
export DCAL_LANE_GATE         = ICGx8DC_ASAP7_75t_SL
export DCAL_LANE_HOLD_BUFFER  = BUFx2_ASAP7_75t_SL
export DCAL_LANE_CLOCK_DELAY  = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL

# Global route
# Repair after global routing sees the shift constraints too.
export PRE_GLOBAL_ROUTE_TCL   = $(DCAL_FLOW)/modes.tcl

# Post-route ECO
# The routed design is extracted as sign-off extracts it, so the repair aims
# at zero slack; the flow's own margins cover estimates that are gone here.
export DCAL_ECO_SETUP_MARGIN = 0
export DCAL_ECO_HOLD_MARGIN  = 0

# Routing and finish
export PRE_FINAL_REPORT_TCL  = $(DCAL_FLOW)/final_pre.tcl
export SKIP_REPORT_METRICS   = 1

# Functional and shift constraints side by side, for repair

# Repair sees the shift paths as well, so that scan_in and the hclk to
# core_clk paths, which shift times on one clock, get their hold cells. The
# first named mode takes the place of the loaded constraints, so the
# functional ones are read again under it.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(DCAL_SDC)
set_propagated_clock [all_clocks]

# Repair leaves the lane ports out. With both corners in one session the
# forwarded clocks take one corner's latency against the other's data, and
# the lanes are balanced by hand and judged one corner at a time instead.
# This cut stays in the flow's own copies of the constraints.
set_false_path -to [get_ports {c0_data* c1_data* f0_data* f1_data*}] \
  -comment "flow only: lane ports balanced by hand"

# The shift scenes come first, because the constraints time the scan ports
# from the mean arrival of scan_clk at its registers, which a mode without a
# scene does not have.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env(${corner}_LIB_FILES)
}
read_sdc $::env(DCAL_SHIFT_SDC)
set_propagated_clock [all_clocks]

set_mode func

# Synthesis of dcal: gatesyn tools/synth.tcl BUILD_DIR [SOURCES..]

set tools [file dirname [file normalize [info script]]]
set root [file dirname $tools]
source $tools/dcal_inputs.tcl

set out [file normalize [lindex $argv 0]]
file mkdir $out
set sources [lrange $argv 1 end]
if {![llength $sources]} {
    set sources [dcal_rtl_files $root]
}

set threads 4
if {[info exists ::env(NUM_CORES)]} {
    set threads $::env(NUM_CORES)
}
set_thread_count $threads

foreach lib [dcal_liberty_files] {
    read_liberty $lib
}

# Cells
# Every flop needs a scan twin for the swap after the floorplan. DFFHQx4, DFFLQx4 and the flop with an asynchronous
# set and reset have none. Scan flops come only from the layout, and latches have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* FAx1_ASAP7*}

# Registers as written, for the netlist check against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top dcal $sources
read_sdc -read_dir /opt/signoff $root/constraints/dcal_func.sdc

# Synthesis sizes each stage to fill the clock, which leaves nothing for the tree. We ask it for the plan's stage
# budget instead: 80 ps of skew and 30 ps of clock OCV on top of the 30 ps of uncertainty.
set_clock_uncertainty -setup 140 [get_clocks core_clk]

# The lane window counts from the lane clock's latency through its gate and port buffer, which only the built tree
# gives. With ideal clocks it can't be met, and the launch flops drive the pins with no logic to build, so the lane
# ports are left out of synthesis timing.
set_false_path -to [get_ports {c0_data* c1_data* f0_data* f1_data*}]

# Kit cells that the RTL places (clock muxes, lane clock gates, forwarding gates) stay as they are
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]

synthesize -stages $out/stages

write_netlist $out/dcal.v
file copy -force $root/constraints/dcal_func.sdc $root/constraints/dcal_common.sdc $out

# Reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Threshold mix of the standard cells
set counts [dict create LVT 0 SLVT 0]
foreach cell [get_cells *] {
    switch -glob [get_property $cell ref_name] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
    }
}
set channel [open $out/vt.txt w]
dict for {vt count} $counts {
    puts $channel "$vt $count"
}
puts $channel [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SLVT] / ([dict get $counts LVT] + [dict get $counts SLVT])}]]
close $channel

# Functional mode

set constraints_dir [file dirname [file normalize [info script]]]

# Clocks
# The core and lane clock period in ps is the configuration's (DCAL_CORE_PERIOD_PS), 1000 where it sets none.
set core_period 1000
if {[info exists ::env(DCAL_CORE_PERIOD_PS)]} {
    set core_period $::env(DCAL_CORE_PERIOD_PS)
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period 4000 [get_ports hclk]

# Forwarded lane clocks
# Each dac_ck is the inverse of its lane's gated clock, so the clock is inverted from core_clk. It is combinational
# so that its latency is traced through the clock gate and the forwarding gate only, never through the lane enable
# register that drives the gate's hold input.
foreach lane {0 1 2 3} {
    create_generated_clock -name dac_ck$lane -source [get_ports core_clk] -divide_by 1 -invert -combinational \
        [get_ports "dac_ck\[$lane\]"]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional operation
# scan_mode at 0 selects core_clk and hclk at both clock muxes and lets the forwarding gates pass the lane clocks.
set_case_analysis 0 [get_ports scan_mode]
# scan_en at 0 keeps every scan flop on its functional input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/dcal_common.sdc

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs come with a typical view only, so they carry twice the derate of the cells.
foreach macro {fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# Samples and observation
set core [at_mean_arrival core_clk]
set samples [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core -max 450 $samples
set_input_delay {*}$core -min 0 $samples
set observation [get_ports {obs_data* obs_valid}]
set_input_delay {*}$core -max 550 $observation
set_input_delay {*}$core -min 0 $observation

# AHB-Lite
set ahb [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$ahb -max 1600 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$ahb -max 1600 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# DAC lanes
# Each data edge must lie within 35 ps of the dac_ck falling edge that comes from the same core_clk edge at the
# lane's gate, measured at the pins.
foreach {lane pattern} {0 c0_data* 1 c1_data* 2 f0_data* 3 f1_data*} {
    set_output_delay -clock dac_ck$lane -clock_fall -max -35 [get_ports $pattern]
    set_output_delay -clock dac_ck$lane -clock_fall -min 35 [get_ports $pattern]
}
set lane_data [get_ports {c0_data* c1_data* f0_data* f1_data*}]
# Data and lane clock leave on the same core_clk edge, so setup is checked against that edge, not the next one.
set_multicycle_path -setup 0 -to $lane_data
# Hold moves with setup to the same edge, which closes the window on its early side.
set_multicycle_path -hold -1 -to $lane_data

# Core reset
# core_rst_n is asynchronous and enters only the two-flop reset synchronizer. Its wire is held to one core_clk
# period so that the release is taken on the second or third edge.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# Hold means nothing at an asynchronous pin.
set_false_path -hold -from [get_ports core_rst_n]

# Clock domain crossings
# hclk and core_clk are asynchronous. Every path between them ends in a synchronizer or carries fields that the
# bridge's four-phase handshake holds steady until the other side has taken them. Setup is bounded to one core_clk
# period, which keeps the skew across a bus below the synchronizer delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# The same bound in the other direction, for the bridge's acknowledge and read data.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Likewise from core_clk to hclk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Scan ports
# They get delays on core_clk, so that every port has a clock in this mode as well, and are cut below.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core 0 $scan_outputs
# Until the chains are stitched in the layout, scan_in drives nothing and scan_out is tied low, so a cut would match
# no path. It is written only once scan_in reaches a scan input.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
    # scan_in feeds only the scan inputs of the chains, which scan_en keeps unselected here. A chain may start on an
    # hclk flop, so the path from a port timed on core_clk is a crossing and keeps a bound of one period.
    set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
    # Hold means nothing on an input that func never reads.
    set_false_path -hold -from $scan_inputs
    # scan_out is read only by the tester during shift.
    set_false_path -to $scan_outputs
}

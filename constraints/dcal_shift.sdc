# Scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift
# scan_mode at 1 selects scan_clk at both clock muxes and holds every dac_ck low, so no lane clock is defined here.
set_case_analysis 1 [get_ports scan_mode]
# scan_en at 1 puts every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Tester
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 4000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 4000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# Core reset
# core_rst_n stays asynchronous during shift and enters only the reset synchronizer, now clocked by scan_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold means nothing at an asynchronous pin.
set_false_path -hold -from [get_ports core_rst_n]

# Functional ports
# They get delays on scan_clk, so that every port has a clock in this mode as well, and are then cut.
set functional_inputs [get_ports {smp_data* smp_valid obs_data* obs_valid hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$tester 0 $functional_inputs
set functional_outputs [get_ports {hrdata* hreadyout hresp c0_data* c1_data* f0_data* f1_data*}]
set_output_delay {*}$tester 0 $functional_outputs
# The tester holds the functional inputs still during shift, and their registers load from the chains instead.
set_false_path -from $functional_inputs
# Nothing downstream reads the functional outputs during shift.
set_false_path -to $functional_outputs

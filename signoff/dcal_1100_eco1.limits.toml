# Fengcheng-DCAL targets, from the specification, for the 1100 MHz speed grade with both lane mends at a
# core reset (the lane hold and the lane clock hold), on release 1.2's database or laid out afresh: those of
# release 1.2, unchanged, with core_clk and the lane clocks at 1.1 GHz and the macros' assumed power scaled
# from 1.0 GHz

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis: 4.0 and 2.5 mW at 1.0 GHz, scaled to 1.1 GHz
[power]
macro_mw = { fakeram_256x64 = 4.4, fakeram7_256x32 = 2.75 }

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["dac_ck*"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# East DAC lanes, each edge within 35 ps of its lane clock's nominal edge
[[timing.port]]
name = ["c0_data*", "c1_data*", "f0_data*", "f1_data*"]
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"
load_ff = 10.0

[[timing.port]]
name = ["dac_ck*"]
load_ff = 10.0

# West sample and observation inputs
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["obs_data*", "obs_valid"]
modes = ["func"]
input_ns = [0.0, 0.550]

# West AHB-Lite
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hrdata*", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.6]

# Tester
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Latency, at most 11 cycles and the same in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 11

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline of the released design, 179.28 x 119.52 um, so that the grade fits the chip's slot
[[goal]]
figure = "die_area_um2"
min = 21427.0
max = 21428.0

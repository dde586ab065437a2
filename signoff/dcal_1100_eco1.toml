include = ["signoff/dcal_1100_eco1.limits.toml", "signoff/dcal_1100_power.toml"]
design = "eco/dcal_1100_eco1.json"

# The 1100 grade's ECO: release 1.2's RTL with the lane hold and the
# forwarding hold that follows the lane clock gate's enable through a core
# reset. The patched RTL's synthesis is the reference of equiv, and the layout
# is release 1.2's routed database with the ECO's edits.
[files]
synth = "build/dcal_1100_eco1/synth/dcal.v"
def = "build/dcal_1100_eco1/final/dcal.def"
gds = "build/dcal_1100_eco1/final/dcal.gds"

# What the ECO must not change
[frozen]
start = "build/dcal_1100/final/dcal.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_lane_hold.*"]
reason = """placement: every cell of release 1.2 stays where it is, so that its timing and the lane window hold; \
pins, pin_order and outline: the LEF and the chip's floorplan do not change; \
clock_tree: no clock buffer is added, moved or removed, and the only new sinks are the lane hold's flops \
(u_lane_hold.*), which are excepted because they are the ECO's new registers"""

# Targets of the ECO plan (DCAL ECO 4 plan), written before
# the layout ECO first ran: 26 cells planned (the lane hold's 4 flops and 12
# gates, and one OR or AND gate for each of the 10 reset copies that the
# transport stages' gates leave), with room for 14 repair buffers on the new
# nets; 48 nets planned (26 new, the 10 reset copies, the counter's reset, the
# clock leaf, the scan enable, 4 scan links, and one more reset copy and the 4
# lane enables of the forwarding hold gates), with room for the router's
# rip-ups
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# Modes
# The functional constraints take the period of core_clk and the lane clocks
# from DCAL_CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc = ["constraints/dcal_func.sdc"]
vars = { DCAL_CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/dcal_shift.sdc"]

# Runs beside the twelve of the design file, which holds no more. The SAT runs
# cut an access by hresetn, meet a clear with a core reset and move ENABLE
# while lanes saturate, reset_hold checks the lanes after core resets of
# every length (DR24), and reset_lane_clock checks every dac_ck at every
# core_clk edge through core resets while lanes are held off by LANE_EN.
[[extra_bench]]
top = "dcal_tb"
files = ["build/dcal_1100_eco1/src/model/dcal_model_pkg.sv", "build/dcal_1100_eco1/src/tb/dcal_bench_if.sv",
         "build/dcal_1100_eco1/src/tb/dcal_bench_pkg.sv", "build/dcal_1100_eco1/src/tb/dcal_tb.sv"]
plusargs = ["+test=sat_hreset +hclk_phase_ns=0.337 +hclk_drift_ps=-24",
            "+test=sat_core_reset +hclk_phase_ns=0.661 +hclk_drift_ps=4",
            "+test=sat_enable +hclk_phase_ns=0.919 +hclk_drift_ps=-24",
            "+test=reset_hold +hclk_phase_ns=0.863 +hclk_drift_ps=-4",
            "+test=reset_lane_clock +hclk_phase_ns=0.577 +hclk_drift_ps=4"]

# Macros, with our own simulation models in which a write replaces the word
[[macro]]
name = "fakeram7_256x32"
model = ["model/sram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL declares the ports and drives scan_out low"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between the hclk and core_clk trees"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave serves SEQ and NONSEQ transfers alike, so only htrans[1] marks a transfer"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_sync_core.first_stage"]
reason = "core_rst_n is asynchronous at the pin and enters only the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_rst_sync_core.second_stage"]
reason = "the bridge's request and acknowledge, and the core reset seen by the AHB side, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr", "u_ahb_slave.wdata", "u_ahb_slave.write"]
to = ["u_bridge.req_addr", "u_bridge.req_wdata", "u_bridge.req_write"]
reason = "the transfer fields are held by the AHB side from before the request until the acknowledge, and the core side takes them when its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_bridge.failed"]
to = ["u_ahb_slave.hrdata", "u_ahb_slave.hreadyout", "u_ahb_slave.hresp", "u_ahb_slave.state"]
reason = "the response is held by the core side until the request falls, and the AHB side takes it when its synchronized acknowledge rises"

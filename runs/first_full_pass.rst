R1, R2, F1, F2: the first full pass to GDS and the whole sign-off runs
======================================================================

R1 took the design as built (TAPS 6) through the clock tree, routing and GDS with the stock lane structure, and the
sign-off command's timing checks were run on it alone. The router left no violation. Three things failed::

    output_setup/func/SS: -0.017885 ns, u_lane_f1.data_out[21]/QN to f1_data[21]; 88 of 122 endpoints miss
    hold/shift/SS: -0.045639 ns, scan_in[3] to u_coarse1.level_s2[20]/SI; 28 of 11425 endpoints miss
    port_buffers: 1 ports meet logic with no buffer or pad between: core_clk

The lane miss came from the flow's own repair: with both corners loaded it timed one corner's lane clock against the
other corner's data, saw every lane bit 22 ps short of hold, and padded the data with hold buffers, which then made
setup late. The shift misses came from a flow that timed and repaired func only. R2 built the lane forwarding
structure of DR9 (SLVT launch flops, inverter and BUFx6f port buffer in the row of each pin, equal launch-flop loads,
the lane gate and forwarding gate at the dac_ck row, a delay chain on the forwarded clock), left the lane ports out of the
flow's repair, repaired hold in func and shift together, and put a buffer at the clock pins. Our clock report then
read every lane bit inside the window at SS and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Lane output setup SS / TT / FF (ps)
     - -17.9 / -11.3 / -8.0
     - +1.1 / +0.6 / +0.4
   * - Lane output hold SS / FF (ps)
     - +11.5 / +14.4
     - +3.7 / +14.5
   * - Hold shift SS / TT / FF (ps)
     - -45.6 / -35.4 / -29.6
     - +23.3 / +14.5 / +8.9
   * - Clock slew at TT (ps, limit 60)
     - 102
     - 28

F1 was the first whole sign-off run (commit ``3420857``). 26 checks passed. crossings failed on a flop of the hclk
domain that ended a scan chain and drove scan_out, which func times on core_clk::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_bridge.u_sync_ack.q (hclk) to scan_out[5] (core_clk)

and record failed because runs/signoff.csv did not exist yet. The chains now take their hclk flops first, so no chain
ends on one.

F2 (commit ``326f419``, recorded in runs/signoff.csv) again passed 26 checks. Two failed. constrained found the new
chain order's other side: a chain that now starts on an hclk flop is fed from scan_in, which func times on core_clk,
and the false path on scan_in left that crossing without a bound::

    fail crossings/func: core_clk to hclk: no bound on the paths to u_ahb_slave.hrdata[14]/SI ... and 2 more

scan_in now has a one-period max delay and a hold false path in func. gatesim failed the lms run from two of the four
start states, on both netlists, in the directed test of sub-LSB updates (DR13), while every bit-exact comparison with
the model passed::

    MISMATCH [lms] ... fine pass 1 did not move the main tap of phase 1 down

The test's expected direction depended on the path the calibration took before it, which a random start changes.

Figures of F2 (sign-off's own, extracted, at each corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
   * - Worst setup slack (lane ports, FF)
     - +0.8 ps
   * - Worst hold slack (func, SS)
     - +3.7 ps
   * - Setup and hold in shift, SS
     - +956 ps, +26.6 ps
   * - Power at TT, workload
     - 67.0 mW (48.6 mW of it the macros, an estimate)
   * - Static IR drop
     - 1.02% (7.1 mV), limit 2%
   * - Clock slew at TT
     - 24.3 ps, limit 60 ps
   * - Placed cells, cell area
     - 48,524, 7,216 um2
   * - Wire length
     - 296,720 um, none on M8 and M9

Our own scripts on the same layout: the clock report read lane offsets of -12.4 to -10.0 ps at SS and -6.4 to -3.3 ps
at FF, lane clocks within 7.8 ps at SS, core_clk insertion 247 ps and skew 21 ps at SS; SLVT is 2.4% of cells and the
starting utilization 52.3%.

Not checked in these runs: the scan shift simulation on the final netlist of F2 (it passed on the netlist of R1), and
DRC beyond the 44 windows of 216 that the deck samples.

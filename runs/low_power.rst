Low-power revision: runs Q1 to Q3, LP1, LP2 and W1
==================================================

The revision is release 1.1's function with six clock gates (*DCAL low-power revision plan*), synthesized and laid out
afresh at 1.0 ns with release 1.0's flow settings, outline and pins. Five runs decided its shape: three proofs of the
gated RTL against release 1.1's, and two layouts with their whole sign-off.

Q1 to Q3: the proof and the product enable
------------------------------------------

The equivalence checker reads the gated side only as a netlist (it refused the gated RTL's own reference with
"parameters on an instance"), so each proof ran on the gated RTL's synthesized netlist against release 1.1's RTL with
the clock gates read as load enables. The first two enables of the LMS product pipeline were built from the pass's own
flags.

.. list-table::
   :header-rows: 1
   :widths: 8 42 20 30

   * - Run
     - Product enable
     - Time
     - Result
   * - Q1
     - ``rd_valid``, any digit or window bit, ``product_taken[1]``
     - 9 min
     - no answer: "no relation between the registers was found", 1,252 points differ (the product registers)
   * - Q2
     - Q1 with ``rst``, and the core and AHB resets given to the checker for 8 cycles
     - 3.5 min
     - no answer, 1,196 points differ
   * - Q3
     - ``rd_valid``, any digit or window bit, any product away from the zero-digit value
     - 19 s
     - equivalent

The flags of Q1 stop the pipeline only where its products are no longer read, which holds in every reachable state
but not register by register: after a pass the products keep their last values where release 1.1 loads the zero-digit
constant. Q3's enable stops the pipeline only where each product register already holds that constant, so the
registers pair one to one. It costs about 420 cells of comparison. Every other gate proved equal from the first run.
The proof of the final RTL (with the reset terms of DR43) took 30 s for both steps, and the same proof on a gate
without its reset load ended "NOT-EQUIVALENT (exit 1)" after about 5 minutes.

LP1: the first layout
---------------------

LP1 ran the released flow on the gated netlist (44,891 cells after synthesis, 765 more than release 1.1's, most of them
the product comparison) from floorplan to GDS in 11 minutes on 8 threads, with no setting changed. The flow's post-route
stage found every scene within its margins and kept the routed design:

::

    ECO before: WC 115.8 29.7 BC 302.5 8.2 shift_WC 954.3 29.6 shift_BC 973.4 8.2, slew and capacitance violations 0

The tree builder kept one copy of each gate and built a branch below it. Our clock report measured 33.4 ps of core_clk
skew and 287.4 ps of insertion delay at SS (release 1.1: 21.3 and 248.5 ps), through the gates, at all 5,569 register
and macro clock pins. The whole sign-off passed every layout, timing and netlist check. Its power was 62.01 mW against
release 1.1's 67.27 mW, with the clock tree down from 3.65 to 1.90 mW and the sequential cells from 8.64 to 5.08 mW.
Two checks failed:

::

    FAIL  mutants      1 of 2 items passed, 844 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s

Seven of the control draw's survivors were mutants of the gates' enables, which change only when a clock runs and
leave every port as it was. The four-state reset check of the same RTL found the product and sum enables unknown for
two cycles after reset, because they are built from registers without a reset (later DR43). The fix put ``rst`` into
both LMS enables, and the record row was written by the next run.

LP2: the layout of the final RTL
--------------------------------

LP2 is LP1's flow on the RTL with the reset terms. Synthesis gave 44,595 cells and the layout 49,618. The post-route
stage again kept the routed design (WC 96.4 ps setup, 24.0 ps hold; BC hold 6.5 ps). The sign-off passed 28 checks
with the power at 61.89 mW and failed one:

::

    FAIL  design       13 of 14 items passed, 82 s
            fail bench/inside: 4 places where the bench reaches inside the design: tests/lp/dcal_gate_watch.sv:217 bind
            dcal_coef_bank, ...

The design file's bench had the clock-gate watch bound into the units (DR45), which the sign-off bench may not do,
and the sign-off's mutants run a flattened copy of the design, in which the watch's binds find no module. The watch
therefore moved out of the design file into ``make dcal_lp-gate-watch`` and ``make dcal_lp-mutants``, which build the
bench with it. Release 1.4's record said it caught all 16 mutants of the enables there, but the mutant script took
the watch's summary lines, printed after ``BENCH PASS``, for a failed run. Run again with the script corrected during
release 1.5, it catches 14: ``input_held_booth_low`` and ``product_held_sum_low``, which drop terms of the product
gate's enable, pass every run with the watch, and are listed as equivalent at the ports by reasoning only (a stopped
product group holds values that no sum takes before the next read reloads them). Five mutants of the enables also survive in the sign-off draw (92,
96, 99, 100 and 112); the sign-off proved three more of the draw equivalent at the ports (5, 26 and 105). Its control
draw then reached 70% (14 of 20), the bar. The function checks of the final design file (lock, design, bench,
coverage, mutants, gatesim) were run again on LP2's layout and passed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off, SS unless named)
     - REL2 (release 1.1)
     - LP1
     - LP2
   * - Power in the workload at TT (mW)
     - 67.27
     - 62.01
     - 61.89
   * - Clock tree power (mW)
     - 3.65
     - 1.90
     - 1.89
   * - Sequential power (mW)
     - 8.64
     - 5.08
     - 5.05
   * - Worst core_clk setup slack (ps)
     - +96.5
     - +121.1
     - +101.3
   * - Worst slack of all paths (ps, lane ports)
     - +0.7
     - +1.0
     - +0.5
   * - Worst hold slack at FF (ps)
     - +8.5
     - +8.3
     - +4.7
   * - core_clk skew, insertion delay at SS (ps, our report)
     - 21.3, 248.5
     - 33.4, 287.4
     - 31.7, 285.2
   * - Static IR drop (% of VDD)
     - 1.00
     - 0.98
     - 0.99
   * - Standard-cell area (um2)
     - 7,202
     - 7,344
     - 7,282
   * - Placed cells
     - 48,555
     - 50,558
     - 49,618

LP2 is the revision's layout. Our own checks passed on it: the clock report at SS and FF (skew 31.7 and 19.8 ps,
insertion delay 285.2 and 168.3 ps, lane offsets within -12.9 to -3.1 ps, lane clocks within 5.9 ps), the lane paths,
1.2% SLVT and 52.6% starting utilization, and the scan shift through all 16 chains (353 or 354 flops each) in both
simulators. ``make power-kinds`` on its sign-off run breaks the 61.89 mW down as below, beside release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Kind (mW)
     - Clock tree
     - Clock pins
     - Other seq.
     - Comb.
     - Leakage
     - Macros
   * - REL2
     - 3.647
     - 6.702
     - 1.915
     - 6.352
     - 0.075
     - 48.582
   * - LP2
     - 1.894
     - 3.047
     - 1.978
     - 6.317
     - 0.077
     - 48.577

The standard cells draw 13.31 mW against 18.69 mW, 28.8% less. By unit, the LMS engine went from 4.46 to 2.03 mW,
the coefficient bank from 1.10 to 0.04 mW and the register file from 0.17 to 0.05 mW, as the plan expected.

W1: power and IR drop during an LMS sweep
-----------------------------------------

The sign-off's power and static IR drop take the workload's average over 9,070 cycles. During an LMS sweep the gated
LMS groups run every cycle, so review finding DR47 asked for the drop in such a window. ``make dcal_lp-pass-ir`` copies
the configurations of release 1.1 and of the revision with the power window set to the first sweep (11,300 to 11,800
ns, inside the capture read of 11,297.5 to 11,809.5 ns) and runs the sign-off's power and IR checks on each, on the
layouts of REL7 (the same databases as REL2 and LP2). Both passed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sweep window (mW unless named)
     - Release 1.1
     - Revision
     - Revision, whole workload
   * - Power
     - 71.17
     - 69.37
     - 61.89
   * - Clock tree
     - 3.65
     - 3.14
     - 1.90
   * - Sequential
     - 9.60
     - 8.52
     - 5.05
   * - Combinational
     - 9.33
     - 9.12
     - 6.37
   * - Static IR drop (% of VDD)
     - 1.05
     - 1.03
     - 0.99

The revision draws less than release 1.1 even during a sweep, because the coefficient sets, the register file and
the capture counters stay gated, and its drop stays near half the 2% limit. The step between a sweep and the rest of
the workload is about 7.5 mW.

Release 1.4 (run REL7)
======================

REL7 ran ``make release`` on a clean checkout of commit ``9c80d55`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. It rebuilt
release 1.0 from RTL to GDS and views, ECO 1 on its routed database, the 1100 grade from the patched RTL and the
low-power revision from the gated RTL, ran the sign-off command with its release bars on each, and then our own checks
on every layout and their bad-input tests. The whole run took 79 minutes, 16 of them beside a CI run on 6 threads and
the rest beside samples of the DRC deck on 7 to 11 threads, and ended with ``make release exit 0``. The sign-off
command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL7.txt``. The low-power revision is signed off, and releases 1.0, 1.1 and 1.2
stay signed off. Every one of our own checks passed, and each bad-input test failed as it must: for the revision the
clock report, lane paths, Vt share and utilization, the scan shift through all 16 chains in both simulators, the
four-state reset run with all ten gate enables known, the power by kind beside release 1.1's, the equivalence of the
routed netlist, the LEF pins against release 1.0's, the RTL proof, the gate watch in all 15 runs and its 16 mutants.
The last was wrong: the mutant script took the watch's summary lines after ``BENCH PASS`` for a failed run. With the
script corrected during release 1.5 the watch catches 14 of the 16 (*Low-power revision: runs Q1 to Q3, LP1, LP2
and W1*, section LP2).

Databases
---------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Configuration
     - Database hash
     - Same as
   * - dcal (1.0)
     - ``76fd4072e01840c5``
     - REL1 to REL6
   * - dcal_eco1 (1.1)
     - ``add06f86e9cccd20``
     - REL2 to REL6
   * - dcal_1100 (1.2)
     - ``bd4c03f76946d39b``
     - G1, REL3 to REL6
   * - dcal_lp (1.4)
     - ``3350f4be44ced631``
     - LP2, whose DEF it equals line for line

The three released databases keep their hashes, so the revision moved none of them, and every figure of their
sign-off equals REL6's apart from the bench's simulation time.

The revision beside release 1.1
-------------------------------

Both columns come from REL7: the sign-off report of each configuration, our clock report and ``make dcal_lp-power``.
Slacks are the sign-off's, with every corner and both modes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (dcal_eco1)
     - 1.4 (dcal_lp)
   * - Power in the workload at TT (mW)
     - 67.27
     - 61.89
   * - Standard cells, macros (mW)
     - 18.69, 48.58
     - 13.31, 48.58
   * - Clock tree, register clock pins, other sequential (mW)
     - 3.647, 6.702, 1.915
     - 1.894, 3.047, 1.978
   * - Combinational, leakage (mW)
     - 6.352, 0.075
     - 6.317, 0.077
   * - LMS engine, coefficient bank, register file (mW)
     - 4.461, 1.104, 0.168
     - 2.027, 0.035, 0.053
   * - FIR, coarse-code units, capture (mW)
     - 5.585, 1.294, 0.813
     - 5.585, 1.297, 0.839
   * - Worst setup slack, core_clk registers at SS (ps)
     - +96.5
     - +101.3
   * - Worst setup slack, lane ports (ps)
     - +0.7 (FF)
     - +0.5 (FF)
   * - Worst hold slack, lane ports at SS (ps)
     - +3.7
     - +3.4
   * - Worst hold slack at FF, registers and macro pins (ps)
     - +8.5
     - +4.7 (capture macro write data)
   * - Lane offsets at SS, at FF (ps)
     - -12.3 to -10.0, -6.5 to -3.3
     - -12.9 to -9.9, -6.8 to -3.1
   * - Lane clock spread at SS, at FF (ps)
     - 8.1, 3.9
     - 5.9, 3.6
   * - core_clk skew, insertion delay at SS (ps)
     - 21.3, 248.5
     - 31.7, 285.2
   * - core_clk skew, insertion delay at FF (ps)
     - 13.4, 146.1
     - 19.8, 168.3
   * - Static IR drop (% of VDD)
     - 1.00
     - 0.99
   * - Cells after synthesis, placed cells
     - 44,126, 48,555
     - 44,595, 49,618
   * - SLVT share, starting utilization
     - 1.3%, 52.3%
     - 1.2%, 52.6%

The power figures rest on the macros' typical-only views and on the specification's assumed macro power, and the
static drop with them, so they are estimates, as in every release.

Clock-gate checks
-----------------

The sign-off's timing checks each gate's enable against the gate's own clock pin. The worst slacks of the six new
gates in REL7, functional mode, in ps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Gate
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``u_lms.u_product_gate``
     - +167.0
     - +526.7
     - +269.2
     - +140.1
   * - ``u_lms.u_sum_gate``
     - +216.9
     - +550.3
     - +272.8
     - +141.7
   * - ``u_regs.u_regs_gate``
     - +273.0
     - +612.4
     - +262.0
     - +135.6
   * - ``u_coef_bank.u_shadow_gate``
     - +355.7
     - +644.4
     - +229.1
     - +122.7
   * - ``u_capture.u_count_gate``
     - +373.4
     - +654.4
     - +236.6
     - +124.2
   * - ``u_coef_bank.u_active_gate``
     - +451.3
     - +695.3
     - +280.5
     - +154.4

The two LMS enables start from the core reset synchronizer's second stage, whose net reaches every reset flop of the
core, and are the latest. The lane gates keep their released margins (hold at FF +67.7 to +78.1 ps).

What was not run or judged
--------------------------

- The DRC deck ran on the sign-off's sample of 44 windows in REL7. Further samples of the same layout are recorded in
  ``drc_samples.rst`` (D3).
- Five mutants of the gate enables survive the sign-off's control draw (92, 96, 99, 100, 112), since they change only
  when a clock runs and the sign-off bench may not reach inside the design. ``make dcal_lp-gate-watch`` and ``make
  dcal_lp-mutants`` catch the same kinds of change with the watch bound in, outside the sign-off. Survivors 29 and
  111 are the released RTL's survivors 28 and 104, equivalent at the ports by reasoning only.
- The release's static IR drop rests on the workload's average activity. Run W1 (``low_power.rst``), after REL7 on
  the same layouts, analysed the window of one LMS sweep.
- The synchronizers' failure rate was not computed, and power, IR drop and macro paths remain estimates.

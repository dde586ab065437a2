Release 1.0 (run REL1)
======================

REL1 ran ``make release`` on a clean checkout of commit ``2264979`` with an empty home folder and 8 threads. The
checkout was placed beside the lock folder, so the lock check compared the project's limits with the locked ones.
``make release`` rebuilds the design from RTL to GDS and views, runs the sign-off command with its release bars
(``signoff run signoff/dcal.toml --release``), then our own checks of the routed design and their bad-input tests. The
whole run took 21.5 minutes, of which the sign-off command took 13.4. It ended::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and every one of our own scripts passed, with each bad-input test failing as intended. The verdict lines are in
``signoff_REL1.txt``. The release bars found nothing open: the run lists no pending item and nothing that was not run.

Same layout as F5
-----------------

The routed database has the same content hash as the one of F5 (``76fd4072e01840c5``), and the DEF, the final
netlist, the LEF, both SPEF files and the four Liberty models are byte for byte those of F5. The two GDS files differ
only in the date fields of their structures. Every figure of the sign-off report equals F5's, apart from the time the
RTL simulation took, and our own reports (clock report, lane path report, Vt and utilization, scan table, unit report,
abstract check) are equal to F5's apart from the build folder's path in their headers.

.. list-table:: Main figures of REL1
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - REL1
   * - Latency (bench, 12 runs)
     - at most 11 cycles
     - 10 in every run
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
   * - Worst setup slack (lane F1 port at FF)
     - 0 ps
     - +0.7 ps
   * - Worst hold slack (SS)
     - 0 ps
     - +3.7 ps
   * - core_clk skew and insertion delay at SS (clock report)
     - 80 ps, 350 ps
     - 21.2 ps, 248.3 ps
   * - core_clk skew and insertion delay at FF (clock report)
     - 80 ps, 350 ps
     - 13.4 ps, 146.0 ps
   * - Lane data-to-clock offset (SS, FF, clock report)
     - ±35 ps
     - -12.3 to -10.0 ps, -6.5 to -3.3 ps
   * - Lane-to-lane clock spread (SS, FF)
     - 100 ps
     - 8.1 ps, 3.9 ps
   * - SLVT share of cells
     - 35%
     - 1.3% (617 of 48,497)
   * - Starting utilization
     - 53%
     - 52.3%
   * - Die area (outline goal 21,427 to 21,428 um2)
     - goal
     - 21,427.5 um2
   * - Power at TT, workload (estimate)
     -
     - 67.1 mW
   * - Static IR drop, worse rail (estimate)
     - 2%
     - 1.00% (7.0 mV)
   * - Mutants caught (all, control)
     - 85%, 70%
     - 30 of 30, 19 of 20
   * - Router violations, DRC violations in the sample
     - 0
     - 0, 0

The documents that carry figures of the routed design were made again from this run: the east-interface figures
(``make east-sheet DOC_RUN=REL1``) and the pin map (``make pin-map DOC_RUN=REL1``). Both came out equal to the F5
versions apart from the run named in their first line.

What was not run or not judged
------------------------------

- DRC ran on the command's sample of 44 of the die's 216 windows, the same sample as F5's. Run D1 took the deck over
  three more samples of the same layout, 162 windows in all, every one clean. About 54 windows have never been checked.
- The SRAM macros have typical-only timing views and no layout. Every path through a macro, the power and the IR drop
  are estimates, and the macro power adds the assumed figures to what the fakeram Liberty states.
- The mutation check's control survivor 104 stays listed as equivalent under legal stimulus. The bridge asserts the
  condition that hides it in every bench run.
- The command found nothing to judge for frozen (no ECO freezes anything), antenna (the kit has no antenna rules),
  rebuilt (no view is committed), levels (DCAL is one flat block) and faults (the project lists no planted fault).
- No item is pending. The lane window's smallest margin is the 0.7 ps of setup above, and the timing models are 20 to
  36 ps pessimistic on the lane groups because they cannot carry the clock path that a lane's data and its dac_ck
  share. The window is signed off flat.

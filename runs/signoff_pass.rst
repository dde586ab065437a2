F3: whole sign-off run, SIGNOFF PASS
====================================

F3 ran the sign-off command whole on the layout of commit ``1364832`` (``signoff run signoff/dcal.toml -j 12 --record``),
after two fixes that F2 called for: scan_in has a bounded crossing in func, and the testbench's stimulus no longer
depends on the start state. All 28 checks that apply passed, and the run's figures are in runs/signoff.csv. The verdict
lines are in ``signoff_F3.txt``; the last of them reads::

    SIGNOFF PASS dcal: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not applicable, by the command's own reasons: frozen (no ECO), antenna (the kit has no antenna rules), rebuilt (no
committed view), levels (a flat block), faults (none listed) and record (this run wrote the file).

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - Worst setup slack, all modes and corners
     - +0.8 ps
     - +0.7 ps (lane port at FF)
   * - Worst hold slack
     - +3.7 ps
     - +3.7 ps
   * - Power at TT, workload
     - 67.0 mW
     - 67.1 mW
   * - Static IR drop (worst net)
     - 1.02%
     - 1.00% (7.0 mV)
   * - Placed cells, cell area
     - 48,524, 7,216 um2
     - 48,497, 7,194 um2
   * - Gate simulation
     - 20 of 22
     - 22 of 22
   * - Mutants caught (all, control)
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

Our own scripts on the same layout, each of which is also shown failing on its bad input (``make clock-report-test
vt-util-test sim-checks-test checks-test``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``make clock-report``
     - PASS at SS and FF: lane offsets -12.3 to -10.0 ps (SS) and -6.5 to -3.3 ps (FF), lane clocks within 8.1 ps,
       core_clk insertion 248 ps and skew 21 ps at SS (146 ps and 13 ps at FF)
   * - ``make vt-util``
     - PASS: SLVT 617 of 48,497 cells (1.3%), starting utilization 52.3%
   * - ``make scan-sim``
     - PASS: 16 chains of 352 to 353 flops shifted in four states and from a random two-state start
   * - ``make reset-sim``
     - PASS: 9 checks, no control output unknown after either reset

The IR maps of F3 are doc/pictures/dcal_ir_VDD.png and dcal_ir_VSS.png (green no drop, yellow half the limit, red the
limit). The macros have typical-only views, so their timing, power and IR figures are estimates. DRC ran on 44 of the
die's 216 windows, which is the command's sample for a die of this size.

F4 repeated the whole sequence as ``make signoff`` on a clean checkout of commit ``c77f983`` with an empty home folder:
synthesis, layout, views, the whole sign-off and our scripts with their bad-input tests. It rebuilt a byte-identical
DEF and ended ``SIGNOFF PASS dcal: 29 passed`` (record now compared with runs/signoff.csv and passing), and every one of
our scripts passed and failed on its bad input as intended. The verdict lines are in ``signoff_F4.txt``.

F5: sign-off after the closure changes
--------------------------------------

F5 ran ``make signoff`` on a clean checkout of commit ``c76dd38`` with an empty home folder, after the testbench gained
the short core resets, the hresetn sweep and the hclk phases and drift (twelve runs), the bridge gained its assertions
on the transfer fields, the flow gained the post-route ECO stage, and the views gained the block constraints, a model
for each mode and corner and the check of the timing abstract. The ECO stage found nothing to change, and the DEF is
byte for byte that of F4. The run took 19 minutes on 8 threads and ended::

    SIGNOFF PASS dcal: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in the clean checkout, which has no lock folder beside it. Run in the project it
passes, with the outline goal of 21,427 to 21,428 um2 in, and the goals check of F5 met that goal (21,427.5 um2). Every
figure stayed within 2% of runs/signoff.csv, so the record check passed without a new record. The figures that F4 gave
are unchanged, apart from the testbench's:

.. list-table::
   :header-rows: 1

   * - Figure
     - F4
     - F5
   * - Testbench runs, gate simulations
     - 11, 22 of 22
     - 12, 24 of 24
   * - Power at TT, workload
     - 67.1 mW
     - 67.1 mW
   * - Mutants caught (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

The control survivor is still 104, the core side of the bridge reloading the write flag of a request. No legal stimulus
shows it, because the AHB side holds the fields for as long as the core side uses them, and the bridge now asserts that
in every run (``make assertion-test`` shows both assertions firing on patched copies).

Our own scripts passed on the same layout: the clock report at SS and FF, the Vt and utilization check, the scan shift
in both simulators, the reset check, the unit report, and inside ``make views`` the check of the timing abstract
(``abstract_F5.txt``). Each of the bad-input tests failed as intended, ``assertion-test`` and ``abstract-check-test``
included. The lane path report was added after F5 and was run on the same layout (``make lane-paths``, PASS at SS and
FF, every lane port within 0.01 ps of the timer). The verdict lines are in ``signoff_F5.txt``.

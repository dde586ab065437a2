Runs
====

One row for each run that decided something. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
30 ps setup uncertainty, from the placement check's report unless the stage says otherwise. Before the clock tree the
lane ports have no meaningful slack (the forwarded clock has no latency yet), so the core_clk column is given apart
from the worst of all paths. Area is standard-cell area without macros. DRC is the router's count.

.. list-table::
   :header-rows: 1
   :widths: 8 14 11 11 11 10 9 8 10 8

   * - Run
     - Stage reached
     - WNS core_clk (ps)
     - WNS all (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - S1
     - synthesis
     - see record
     -
     -
     -
     -
     -
     -
     - 24,717 to 42,688
   * - P1
     - global placement
     - -28.0
     - -67.4
     - -6,095
     - -6.1
     - 0.10
     -
     - 7,225
     - 46,353
   * - P2
     - global placement
     - -54.6
     - -69.4
     - -6,003
     - -5.3
     - 0.10
     -
     - 7,217
     - 46,310
   * - P3
     - global placement
     - -32.4
     - -78.7
     - -5,949
     - -6.1
     - 0.10
     -
     - 7,454
     - 47,911
   * - P4
     - global placement
     - +58.2
     - -66.9
     - -5,841
     - -7.6
     - 0.10
     -
     - 8,870
     - 60,179
   * - P5
     - global placement
     - +40.9
     - -69.6
     - -5,864
     - -6.4
     - 0.10
     -
     - 6,953
     - 46,646
   * - R1
     - route, GDS
     - +74 (registers)
     - -17.9 (lane ports)
     - -1,436 (lanes)
     - +1.9 (shift -29.6)
     -
     - 0
     -
     -
   * - R2
     - route, GDS
     - +133 (registers)
     - +0.4 (lane ports, FF)
     - 0
     - +8.9
     -
     - 0
     -
     - 48,186
   * - F1
     - whole sign-off
     - see record
     - +0.6 (lane ports)
     - 0
     - +3.5
     -
     - 0
     - 7,154
     - 48,416
   * - F2
     - whole sign-off
     - see record
     - +0.8 (lane ports, FF)
     - 0
     - +3.7
     -
     - 0
     - 7,216
     - 48,524
   * - F3
     - whole sign-off, PASS
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,194
     - 48,497
   * - F4
     - make signoff, clean checkout, PASS
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,194
     - 48,497
   * - E1
     - post-route ECO on F4's layout, no change
     - +97.0 (flow's timing)
     - see record
     - 0
     - +8.7 (flow's timing)
     -
     - 0
     - 7,194
     - 48,497
   * - E2
     - ECO trial, 12 ps hold margin, not used
     - +97.0 (flow's timing)
     - see record
     - 0
     - +14.0 (flow's timing)
     -
     - 0
     -
     - 49,883
   * - L1
     - route, lane data pins on one inverter, not taken
     - +147.7
     - +3.1 (lane ports)
     - 0
     - +8.4
     - 1 edge, cleared
     - 0
     -
     -
   * - L2
     - route, buffer ahead of the forwarding gate, not taken
     - +108.5
     - +4.2 (lane ports)
     - 0
     - +5.3 (shift)
     -
     - 0
     -
     -
   * - L3
     - route, coarse lanes re-centred, not taken
     - +158.9
     - +4.2 (lane ports)
     - 0
     - +8.0 (shift)
     -
     - 0
     - 7,186
     - 48,380
   * - L4a
     - route, L3 cells after the tree, not taken
     - +145.2
     - +3.6 (lane ports)
     - 0
     - +8.7
     - 1 edge, cleared
     - 0
     - 7,214
     - 48,339
   * - L4b
     - route, the same after the tree's repair, not taken
     - +111.7
     - +3.9 (lane ports)
     - 0
     - +8.3
     - 1 edge, cleared
     - 0
     - 7,186
     - 48,413
   * - F5
     - make signoff, clean checkout, PASS
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,194
     - 48,497
   * - D1
     - DRC deck on three more samples of F5's layout
     -
     -
     -
     -
     -
     - 0
     -
     -
   * - REL1
     - make release, clean checkout, PASS (release 1.0)
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,194
     - 48,497

   * - X1
     - ECO 1 on REL1's database, routed; netlist unreadable (net named as a cell)
     -
     -
     -
     -
     -
     - 0
     -
     - 48,555
   * - X2
     - ECO 1, routed; parasitics, equiv and rtl fail
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,202
     - 48,555
   * - X3
     - ECO 1, routed; every check run passes (function group not run)
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,202
     - 48,555
   * - X4
     - ECO 1, whole sign-off of X3's layout, PASS
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,202
     - 48,555
   * - REL2
     - make release, clean checkout, PASS for 1.0 and ECO 1 (release 1.1)
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,202
     - 48,555
   * - G0
     - release 1.0 rebuilt with the period from the configuration; REL1's database
     - see record
     - +0.7 (lane ports)
     - 0
     - +3.7
     -
     - 0
     - 7,194
     - 48,497
   * - B1
     - 1100 grade, testbench at 0.909 ns: 5 of 12 runs pass, 7 stop on the testbench's own 1.0 ns assumptions
     -
     -
     -
     -
     -
     -
     -
     -
   * - G1
     - 1100 grade at 0.909 ns, routed, whole sign-off: every layout check passes, testbench items open
     - +60.3
     - +1.0 (lane ports)
     - 0
     - +3.1
     - 0.10
     - 0
     - 7,192
     - 48,645
   * - D2
     - DRC deck on two more samples of G1's layout
     -
     -
     -
     -
     -
     - 0
     -
     -
   * - REL3
     - make release, clean checkout: PASS for 1.0 and ECO 1, FAIL for the grade on its open testbench items (release 1.2)
     - +60.3 (grade)
     - +1.0 (grade, lane ports)
     - 0
     - +3.1 (grade)
     -
     - 0
     - 7,192
     - 48,645
   * - REL4
     - make release again on the final code, clean checkout: PASS for 1.0 and ECO 1, FAIL for the grade on its open testbench items (release 1.2)
     - +60.3 (grade)
     - +1.0 (grade, lane ports)
     - 0
     - +3.1 (grade)
     -
     - 0
     - 7,192
     - 48,645
   * - B2
     - Testbench at any core_clk period: the grade's twelve runs pass at 0.909 ns, 24 port traces at 1.0 ns equal the
       released ones
     -
     -
     -
     -
     -
     -
     -
     -
   * - B3
     - The same testbench at seven periods from 0.4 to 1.5 ns: all 15 runs pass at 0.75, 0.8, 0.909 and 1.0 ns
     -
     -
     -
     -
     -
     -
     -
     -
   * - B4
     - Three SAT runs of ECO 1 and the grade, each passing at 1.0 and 0.909 ns and failing on its bad input
     -
     -
     -
     -
     -
     -
     -
     -
   * - B5
     - Both testbenches at every period from 0.55 to 1.5 ns in steps of 5 ps: all 5,157 runs pass, port traces at 1.0 ns unchanged
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL5
     - make release on a clean checkout: PASS for 1.0, ECO 1 and the grade (release 1.3), the databases of release 1.2
     - +60.3 (grade)
     - +1.0 (grade, lane ports)
     - 0
     - +3.1 (grade)
     -
     - 0
     - 7,192
     - 48,645
   * - REL6
     - make release with the testbench of B5: PASS for 1.0, ECO 1 and the grade (release 1.3), the databases and figures of REL5
     - +60.3 (grade)
     - +1.0 (grade, lane ports)
     - 0
     - +3.1 (grade)
     -
     - 0
     - 7,192
     - 48,645
   * - LP1
     - Low-power revision, released flow on the gated netlist, routed, whole sign-off: 62.01 mW, mutants and record
       open
     - +121.1
     - +1.0 (lane ports)
     - 0
     - +8.3
     - 0.10
     - 0
     - 7,344
     - 50,558
   * - LP2
     - Low-power revision with the reset terms of the LMS enables, routed, whole sign-off: 61.89 mW, every layout
       check passes, the design file's bench may not bind the gate watch
     - +101.3
     - +0.5 (lane ports)
     - 0
     - +4.7
     - 0.10
     - 0
     - 7,282
     - 49,618
   * - REL7
     - make release on a clean checkout: PASS for 1.0, ECO 1, the grade and the low-power revision (release 1.4), the
       revision's database that of LP2
     - +101.3 (revision)
     - +0.5 (revision, lane ports)
     - 0
     - +4.7 (revision)
     -
     - 0
     - 7,282
     - 49,618
   * - W1
     - Power and static IR drop of release 1.1 and the revision in the window of one LMS sweep: 71.17 and 69.37 mW,
       1.05% and 1.03%
     -
     -
     -
     -
     -
     -
     -
     -
   * - D3
     - DRC deck on further samples of the revision's layout
     -
     -
     -
     -
     -
     - 0
     -
     -
   * - T1
     - 2:1 derivative, staggered macro rows, release 1.4's settings, routed, whole sign-off: 61.88 mW, every check
       passes but the record, which had no row yet
     - +126.7
     - +1.9 (lane ports)
     - 0
     - +9.0
     - 0.10
     - 0
     - 7,318
     - 49,879
   * - REL8
     - make release on a clean checkout: PASS for 1.0, ECO 1, the grade, the low-power revision and the 2:1 derivative
       (release 1.5), the derivative's database that of T1
     - +126.7 (derivative)
     - +1.9 (derivative, lane ports)
     - 0
     - +9.0 (derivative)
     -
     - 0
     - 7,318
     - 49,879
   * - D4
     - DRC deck on further samples of the derivative's layout: 30 samples, 179 of 231 windows
     -
     -
     -
     -
     -
     - 0
     -
     -
   * - I1
     - Sample input paths of release 1.4 and the derivative on REL8's databases, no layout change: the derivative's
       inputs have +314.5 ps setup at SS and +9.1 ps hold at FF against +270.5 and +15.7 ps, so the west strip would
       gain no input slack
     -
     -
     -
     -
     -
     -
     -
     -
   * - B6
     - Both testbenches at every period from 0.55 to 1.5 ns in steps of 5 ps with the exact check of a request that
       meets the LMS commit: all 5,157 runs pass, a request after the commit's span at 99 periods and in it at none,
       port traces at 1.0 and 0.909 ns unchanged
     -
     -
     -
     -
     -
     -
     -
     -
   * - M1
     - The sign-off's survivors held equivalent by reasoning, put to a prover: the register file's and the bridge's
       proved equal at the ports in functional use, the derivative's lane hold mutant proved equal; a hold of six
       edges is not equal and is caught at the coarse lanes
     -
     -
     -
     -
     -
     -
     -
     -
   * - M2
     - Mutant 97 of the bridge, a survivor of REL9's grade draw, on the same miter: different only at idle macro pins
       that the part compares, so not proved and kept as equal by reasoning
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL9
     - make release on a clean checkout: PASS for all five configurations (release 1.6), every database with its
       released hash and every sign-off figure REL8's but the grade's control draw (18 of 20, 97 kept)
     - +126.7 (derivative)
     - +1.9 (derivative, lane ports)
     - 0
     - +9.0 (derivative)
     -
     - 0
     - 7,318
     - 49,879
   * - K1
     - ECO 2 on release 1.4's routed database: 26 cells added, 43 nets routed with the 482 lane nets held, lane wiring
       as in 1.4, repair kept the design; whole sign-off passes every check but the record, then PASS with --record
     - +101.3
     - +0.5 (lane ports)
     - 0
     - +4.7
     -
     - 0
     - 7,286
     - 49,644
   * - C1
     - Directed run at the LMS commit at 1.0 ns on release 1.0's and ECO 2's RTL: every distance from -8 to +4 cycles
       and -16, -32, -60 reached, ERROR before and in the span, OKAY after; fails on the early-commit register file
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL10
     - make release on a clean checkout (release 1.7): PASS for 1.0, ECO 1, the grade and the derivative, PASS for ECO 2 (30 passed),
       FAIL for the low-power revision on its control mutant draw (65%, 102's rule proof cut by its CPU limit), every
       database with its released hash and ECO 2's that of K1; stopped before ECO 2's own checks
     - +101.3 (ECO 2)
     - +0.5 (ECO 2, lane ports)
     - 0
     - +4.7 (ECO 2)
     -
     - 0
     - 7,286
     - 49,644
   * - REL10b
     - The low-power revision's sign-off alone, release bars, on REL10's checkout and database: FAIL on the same control draw (13 of 20, mutant 102 kept as in REL10)
     -
     -
     -
     -
     -
     -
     -
     -
   * - N1
     - The mutant check alone on the revision, the derivative and ECO 2 with ``patience = 4``, release draws, side by side at 4 threads: the proofs' CPU limits stayed at 20 and 17 s, control 13, 14 and 14 of 20 as in REL10; the key is not set
     -
     -
     -
     -
     -
     -
     -
     -
   * - N2
     - The same without the key and with the carry-fold passes of the run lms: control 15, 16 and 16 of 20, mutants 92 and 100 caught in all three
     -
     -
     -
     -
     -
     -
     -
     -
   * - V1
     - Whole sign-offs of the revision, the derivative and ECO 2 under the release bars, side by side at 5 threads each, on the build of commit ``58c1563``: stopped after 43 minutes to start REL11, with 25 to 26 checks passed in each and none failed; the mutant and DRC checks (and the revision's gate-level simulation) had not ended. Memory peaked at 34.7 GB
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL11
     - Release 1.7: ``make release`` on a clean checkout of ``e1dcdaf``, three streams, 3 h 7 min: SIGNOFF PASS for all six, the five released hashes and ECO 2's; control draws of the low-power RTL 15, 16 and 16 of 20; exit 2 on the revision's power by kind, run before ECO 1's sign-off
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL11b
     - ``make dcal_lp-reports`` repeated in REL11's checkout after the run: passed (61.890 mW against release 1.1's 67.273 mW)
     -
     -
     -
     -
     -
     -
     -
     -
   * - U1
     - CI on a clean clone of ``c9464ce``, 8 threads, idle machine: 29 steps passed in 17.9 minutes; release 1.0's lane, the longest, 18.0 minutes of work (function with coverage and mutants 9.2, early sign-off 4.8, placement 3.6)
     -
     -
     -
     -
     -
     -
     -
     -
   * - H0
     - First proofs of the forwarding hold ECOs' edited netlists against the patched RTL: INCONCLUSIVE (exit 2), no
       relation found, because the routed netlists keep ``$_SDFF_PP0_`` where the patched RTL's synthesis names the
       four registers ``$_DFF_P_``; EQUIVALENT in 15 s with the names given to the checker
     -
     -
     -
     -
     -
     -
     -
     -
   * - H1
     - ECO 3 on release 1.7's routed database: no cell changed, 7 nets routed with 877 lane cell nets held (first
       round, 482 held: the same 7), repair kept the design; sign-off with --record, then PASS under the release bars
     - +101.3
     - +0.5 (lane ports)
     - 0
     - +4.7
     -
     - 0
     - 7,286
     - 49,644
   * - H2
     - The derivative's first ECO on release 1.5's routed database: no cell changed, 5 nets and 1 more routed with 960
       lane cell nets held (first round, 486 held: 20 more moved, the C0 and C1 gates' clock leaf among them, lane
       clocks 1.0 ps wider); sign-off with --record, then PASS under the release bars
     - +126.7
     - +1.9 (lane ports)
     - 0
     - +9.1
     -
     - 0
     - 7,318
     - 49,879
   * - H3
     - Both ECOs rebuilt on a clean clone of ``8d04f65`` with an empty home folder, 8 threads each, in 3 min 40 s
       with views in 1 min 12 s: every database at its hash (1.4, 1.5, 1.7, H1, H2); the first attempt looped in the
       derivative's make on the ECO's rule for its GDS, mended in ``8d04f65``
     -
     -
     -
     -
     -
     -
     -
     -
   * - U2
     - CI on a clean clone of ``bae5723``, 8 threads, empty home folder, idle machine: 33 steps passed in 9.4 minutes;
       release 1.0's lane 9.4 minutes of work, ECO 2's 9.1 with ECO 3's function and lane clock run (2.2), the
       revision's 9.0 with the derivative's first ECO's (2.2)
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL12
     - Release 1.8: ``make release`` on a clean checkout of ``63aa536``, three streams, 1 h 57 min: all eight layouts
       at their hashes, SIGNOFF PASS for all eight under the release bars, every own check and the survivors' proofs
       passed, exit 0
     -
     -
     -
     -
     -
     -
     -
     -
   * - J0
     - ECO 4 on release 1.2's routed database: lane hold and forwarding hold edits in one, 26 cells added, 48 nets
       routed with 906 lane cell nets held, repair kept the design; edited netlist proved before placement, both wrong
       edits refused; lanes within 0.06 ps of 1.2's
     - +60.3
     - +1.0 (lane ports, FF)
     - 0
     - +8.9
     -
     - 0
     - 7,196
     - 48,671
   * - J1
     - ECO 4's first whole sign-off, with --record: PASS, 29 checks
     -
     -
     -
     -
     -
     -
     -
     -
   * - J2
     - ECO 4's sign-off under the release bars: PASS, 30 checks; 26 cells added and 51 nets rerouted against the plan's
       bounds of 40 and 100
     - +60.3
     - +1.0 (lane ports, FF)
     - 0
     - +8.9
     -
     - 0
     - 7,196
     - 48,671
   * - J3
     - ECO 4's sources with a lane hold of six edges at 0.909 ns: reset_hold and resets both fail first on a coarse
       word from before a one-cycle core reset
     -
     -
     -
     -
     -
     -
     -
     -
   * - REL13
     - Release 1.9: ``make release`` on a clean checkout of ``26336b1``, three streams, 2 h 0 min on a new machine:
       all nine layouts at their hashes, SIGNOFF PASS for all nine under the release bars, every own check and the
       survivors' proofs passed, exit 0
     -
     -
     -
     -
     -
     -
     -
     -
   * - U4
     - CI on a clean clone of ``ca59509``, 8 threads, empty home folder, on a new machine: 37 steps passed in 13.9
       minutes; ECO 1's lane the longest (ECO 1's coverage and mutants 8.2 minutes, then the grade's and ECO 4's
       function, lane runs, six-edge hold and reset run, 5.6 minutes)
     -
     -
     -
     -
     -
     -
     -
     -

   * - U5
     - CI on a clean clone of ``c50855e`` (release 1.9's records), 8 threads, empty home folder: 37 steps passed in
       13.9 minutes
     -
     -
     -
     -
     -
     -
     -
     -

Records: ``trial_synthesis.rst`` (S1), ``trial_placement.rst`` (P1 to P5), ``first_full_pass.rst`` (R1, R2, F1, F2), ``signoff_pass.rst`` (F3 and F4, with the verdicts in ``signoff_F3.txt`` and ``signoff_F4.txt``),
``eco_stage.rst`` (E1, E2), ``lane_window.rst`` (L1 to L4b, slacks from the sign-off command's slack check on those
layouts), ``signoff_pass.rst`` (F5, with ``signoff_F5.txt`` and the timing abstract check ``abstract_F5.txt``),
``drc_samples.rst`` (D1, D2), ``release_1.0.rst`` (REL1, release 1.0, with ``signoff_REL1.txt``), ``eco1.rst`` (X1
to X4, the layout ECO of ECO 1), ``release_1.1.rst`` (REL2, release 1.1, with ``signoff_REL2.txt``), ``grade_1100.rst`` (G0, B1 and G1, the 1100
grade), ``release_1.2.rst`` (REL3 and REL4, release 1.2, with ``signoff_REL3.txt`` and ``signoff_REL4.txt``),
``testbench_periods.rst`` (B2 to B6, the testbench at any period, the SAT runs and the exact check of a request that meets the LMS commit), ``release_1.3.rst`` (REL5
and REL6, release 1.3, with ``signoff_REL5.txt`` and ``signoff_REL6.txt``), ``low_power.rst`` (Q1 to Q3, the proof of
the gated RTL, LP1 and LP2, the low-power revision, and W1, its power in an LMS sweep), ``release_1.4.rst`` (REL7, release 1.4, with
``signoff_REL7.txt``), ``drc_samples.rst`` (D3, the revision's layout), ``derivative_2to1.rst`` (T1, the 2:1
derivative, and I1, its sample input paths), ``drc_samples.rst`` (D4, the derivative's layout), ``release_1.5.rst`` (REL8, release 1.5, with
``signoff_REL8.txt``), ``survivors.rst`` (M1 and M2, the sign-off's survivors), ``release_1.6.rst`` (REL9, release 1.6, with
``signoff_REL9.txt``), ``eco2.rst`` (K1, the layout ECO of ECO 2, and C1, the directed run at the LMS commit),
``release_1.7.rst`` (REL10, REL10b, REL11 and REL11b, release 1.7, with ``signoff_REL10.txt`` and
``signoff_REL11.txt``, and U1, CI on an idle machine), ``survivors.rst`` (N1 and N2, the control draws of the low-power
RTL), V1 in this table only, ``eco3.rst`` (H0 to H3, release 1.8, with ``signoff_H1.txt`` and ``signoff_H2.txt``), U2 in this table only,
``release_1.8.rst`` (REL12, release 1.8, with ``signoff_REL12.txt``), ``eco4.rst`` (J0 to J3, release 1.9, with
``signoff_J2.txt``), U4 and U5 in this table only, ``release_1.9.rst`` (REL13, release 1.9, with ``signoff_REL13.txt``).
From R1 on, the slacks are those of the sign-off command's own timing (extracted, every corner, both modes), and
the DRC count is the router's. The overflow is the global placer's final
density overflow, not a routing figure. Hold before the tree is repaired after it.

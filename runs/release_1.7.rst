Release 1.7 (runs REL10 and REL11)
==================================

Run REL11
---------

REL11 ran ``make release`` on a clean checkout of commit ``e1dcdaf`` with an empty home folder, placed beside the lock
folder, with nothing heavy beside it. It built the six layouts and views one after another at 8 threads (01:42 to
02:14), then ran the six sign-offs under the release bars with our own checks in three streams of 5 threads
(``scripts/release.sh``), the survivors' proofs last, and the verdict. It took 3 h 7 min (01:42:00 to 04:48:45; 1,609
CPU minutes, 8.6 cores on average) and ended with ``make release exit 2``, because one of our checks of the low-power
revision failed for the order of the streams (below). Memory peaked at 31.0 GB. The sign-off command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL11.txt`` (written by ``scripts/signoff_excerpt.sh``). The six databases came out
at ``76fd4072e01840c5``, ``add06f86e9cccd20``, ``bd4c03f76946d39b``, ``3350f4be44ced631``, ``c74d1502313e31f2`` and
``e1a4b8cc3d552551``, the five released hashes and ECO 2's of K1 and REL10, and every sign-off figure equals REL10's.

.. list-table:: Mutant draws, REL11 beside REL10 (all mutants, then control)
   :header-rows: 1
   :widths: 16 28 28 28

   * - Configuration
     - REL11
     - REL10
     - REL11's survivors
   * - dcal
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 97, 104
   * - dcal_eco1
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28, 97, 104
   * - dcal_1100
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 28, 97, 104
   * - dcal_lp
     - 28 of 30, 15 of 20 (75%)
     - 28 of 30, 13 of 20 (65%)
     - 26, 29, 96, 99, 102, 105, 111
   * - dcal_2to1
     - 28 of 30, 16 of 20 (80%)
     - 28 of 30, 14 of 20 (70%)
     - 7, 30, 96, 99, 102, 112
   * - dcal_lp_eco2
     - 27 of 30, 16 of 20 (80%)
     - 27 of 30, 14 of 20 (70%)
     - 7, 27, 30, 96, 99, 102, 112

The carry-fold passes of the run ``lms`` caught mutants 92 and 100 in all three draws of the low-power RTL, so each
passes with at least one mutant to spare, the revision's with exactly one (*Mutant survivors (runs M1, M2, N1 and
N2)*). The revision's 105 is a gate held open whose analysis did not end in time here, where N2 set it aside. The
mutant check was the longest part of each sign-off: 45 to 48 minutes for the low-power RTL, 27 to 29 for the others,
at 5 threads with two other streams beside it.

Our own checks of every configuration ran, with their bad-input tests: clock and lane path reports, Vt share and
utilization, scan shift, four-state reset runs, equivalence proofs, LEF pins, the gated RTL's proofs, the watches and
their mutants, the DR24 and six-edge hold runs, the input paths, slack classes and stage spans, the bench traces, the
exact check's bad input, the directed run at the LMS commit and its bad input (``make commit-run commit-run-test``),
and ECO 2's edit proof with its wrong-polarity test, lane wiring test, repair confinement test, lane comparison and
slack classes. All passed but one step: ``dcal_lp-power``, which sets the revision's power by kind beside release
1.1's, read ECO 1's power report before ECO 1's sign-off had written it, because the streams ran the revision's
checks first (``FileNotFoundError: build/signoff/dcal_eco1/power/macro0.lib``). ``make signoff-verdict`` therefore
failed on the revision's record. Run REL11b repeated ``make dcal_lp-reports`` in REL11's checkout after the run, with
ECO 1's report in place, and it passed (61.890 mW for the revision against 67.273 mW for release 1.1). The streams now
start with ECO 1's sign-off and hold the revision's checks until it has ended; that order has not had a release run.

The survivors' proofs passed with their tests (``make survivor-proofs survivor-proofs-test survivor-hold
survivor-hold-test``, 14.5 minutes): the bridge's and the register file's survivors proved in every configuration,
the lane hold's survivor proved, and the bad inputs found different.

.. list-table:: REL11's streams
   :header-rows: 1
   :widths: 10 90

   * - Stream
     - Steps, minutes
   * - a
     - revision's sign-off 45, its checks 24, the derivative's and ECO 2's checks in the revision's folder 10 and 11,
       the grade's sign-off 29 and checks 6; done at 04:19
   * - b
     - derivative's sign-off 48, the rest of its checks 33, release 1.0's sign-off 28 and checks 13; done at 04:20
   * - c
     - ECO 2's sign-off 46, the rest of its checks 40, ECO 1's sign-off 27 and checks 18, the survivors' proofs 15;
       done at 04:49

Run REL10
---------

REL10 ran ``make release`` on a clean checkout of commit ``2eec7cb`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. It rebuilt
all six configurations from RTL to GDS and views, ECO 2 by its edit of release 1.4's routed database, ran the sign-off
command with its release bars on each, then our own checks on every layout with their bad-input tests, the directed
run at the LMS commit and the proofs of the sign-off's survivors. It was stopped, by this record's landing, after the sign-off of ECO 2 and before our own checks of ECO 2 and the
survivors' proofs had run, so ``make release`` has no exit status. It started at 19:11 and was stopped at 23:53. The sign-off command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dcal_lp (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL10.txt``. Releases 1.0, 1.1, 1.2 and 1.5 stay signed off, and ECO 2's verdict is given above. The
low-power revision did not pass under the release bars in this run (section below), although its database and every
figure but the control draw are REL9's. Our own checks of the first five configurations passed, with their bad-input
tests and the directed run at the LMS commit (``make commit-run commit-run-test``). ECO 2's own checks did not run in
REL10; each of them passed on the same database in K1 (*ECO 2: runs K1 and C1*), and its edit proof, lane wiring
comparison and views ran in REL10's build.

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
     - REL1 to REL9
   * - dcal_eco1 (1.1)
     - ``add06f86e9cccd20``
     - REL2 to REL9
   * - dcal_1100 (1.2)
     - ``bd4c03f76946d39b``
     - G1, REL3 to REL9
   * - dcal_lp (1.4)
     - ``3350f4be44ced631``
     - LP2, REL7 to REL9
   * - dcal_2to1 (1.5)
     - ``c74d1502313e31f2``
     - T1, REL8, REL9
   * - dcal_lp_eco2 (1.7)
     - ``e1a4b8cc3d552551``
     - K1, whose layout stage made it twice

The five released databases keep their hashes, so this release moved none of them. ECO 2's layout stage in REL10
reported what it did in K1 (26 cells added, 43 nets routed, 482 lane nets as in release 1.4), its edit was proved
before placement, and its final DEF passed the lane wiring comparison.

The low-power revision's control draw
-------------------------------------

REL10's sign-off of ``dcal_lp`` failed one item, the control draw of its mutants::

    FAIL  mutants      1 of 2 items passed, 1573 s
            fail control: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)
            note: survivor 102 (control): .../dcal_cdc_bridge.sv:125: u_bridge.req_seen stuck at 1 in 'req_seen && !acknowledge', in the logic of u_bridge.req_addr

In REL7, REL8 and REL9 the command set 102 aside by its rule for changes of a RAM's idle pins and drew another in its
place, and the draw passed with 14 of 20. Here the proof behind that rule ended at its CPU limit (``prlimit
--cpu=20``, its log empty), so 102 stayed as a survivor, as 97 did in REL9's grade draw. The database, the sources
and the draw are REL9's. The machine was loaded at the time: for about half an hour a CI run on 7 threads and then a
second sign-off of ECO 2 on 6 threads ran beside the release's 8, which slows each thread of the CPU-limited proofs.
That second sign-off was stopped when the failure was seen. Run REL10b repeated that sign-off alone on REL10's checkout and database with 4 threads,
beside REL10's own checks of the derivative, and failed the same way (13 of 20, 102 kept, 2 others proved
equivalent). So on this machine the proof no longer ends within its limit at moderate load, while the derivative's
draw, which holds the same mutant, passed in REL10. The release bar of the control draw leaves no room: the
revision, the derivative and ECO 2 all pass at exactly 70% when 102 is set aside. ``dcal_lp``'s configuration is
locked by release, so nothing in it was changed. The item stays open.

What was not run or judged
--------------------------

- ``make release`` did not finish: our own checks of ECO 2 (reports, equivalence, LEF pins, reset run, DR24, six-edge
  hold, watches and mutants, lane comparison, slack classes) and the survivors' proofs were cut. All of them passed in
  this session on the same sources and database (K1 and the function checks of ECO 2).
- The low-power revision's control draw failed under the release bars in REL10 and REL10b, as above.
- The DRC deck ran on the sign-off's sample of windows only, for ECO 2 as for the others.
- CI was measured beside REL10, not on an idle machine: 29 steps in 20.3 minutes on 7 threads while REL10 took the
  other 8 cores, and 21.7 minutes on 8 threads beside it.

What takes the time of a release run
------------------------------------

REL9's log did not survive the replacement of the machine; its record gives only the total, 151 minutes for five
configurations. REL10's log and the times of the files it wrote give the parts below (start 19:11, eight threads,
one configuration after another; a CI run and a second sign-off of ECO 2 ran beside it for about 40 minutes).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Part
     - Minutes
     - Longest steps
   * - Six layouts and views
     - 25
     - synthesis and layout of each configuration, ECO 2's edit and its proof
   * - Sign-off command, each configuration
     - 22, 18, 19, 27, 25, 26
     - release 1.0, ECO 1, the grade, the revision, the derivative, ECO 2; in each the mutant check (18 to 26 minutes
       of work), gate-level simulation, DRC and IR drop run side by side
   * - Own checks of release 1.0
     - 15
     - scan shift simulation (7), reset run, the bench traces and the directed run at the LMS commit
   * - Own checks of ECO 1
     - 17
     - its mutants (11)
   * - Own checks of the grade
     - 6
     - reports and the SAT runs
   * - Own checks of the revision
     - 28
     - scan shift (4), equivalence and the gated RTL's proof, reset test, gate watch, mutants (5), power by kind
   * - Own checks of the derivative
     - 53
     - the DR24 and six-edge hold runs (31), mutants of the lane hold (15), gate mutants (7), scan shift (5)
   * - Own checks of ECO 2 and the survivors' proofs
     - not reached
     - about 50 and 15 by the derivative's and REL9's

So about 137 minutes went to the six sign-offs, 119 to the own checks of the first five configurations, and ECO 2's
checks and the survivors' proofs would have added about an hour: close to 5.5 hours in all, one step after another.
The machine stood mostly idle: REL10 used 1,455 CPU minutes in 282 minutes, 5.2 of its 15 cores on average, because
most own checks are single simulations and the sign-off's checks wait on each other.

``make release`` now runs ``scripts/release.sh``. The layouts and views are still built one after another at 8
threads, since each database must come out at its released hash, and the sources and cell models that several
configurations read are made once. Then three streams of 5 threads run side by side:

- the revision's sign-off and checks, the part of the derivative's and ECO 2's checks that writes in the revision's
  folder or reads its sign-off report, then the grade's sign-off and checks;
- the derivative's sign-off and the rest of its checks, then release 1.0's;
- ECO 2's sign-off and the rest of its checks, then ECO 1's, then the survivors' proofs.

Each stream waits for the sign-off whose report a later step reads. The streams start four minutes apart, because
three sign-offs started together (run V1) peaked at 34.7 GB of the machine's 47. Each configuration's sign-off and
checks record a failure and go on, and ``make signoff-verdict`` fails at the end on any record or on a sign-off report
without SIGNOFF PASS; on a build without sign-off reports it fails and names each missing one. ``make signoff`` keeps
the old order, one configuration after another.

CI on an idle machine (run U1)
------------------------------

After REL11 ended, CI ran once on a clean clone of ``c9464ce`` with 8 threads, an empty home folder and nothing
beside it: ``.ci/run`` passed its 29 steps in 17.9 minutes (``real 17m57s``). The lanes took, as the sums of their
steps: release 1.0's 18.0 minutes (function with coverage and mutants 9.2, placement 3.6, early sign-off 4.8), ECO 1's
16.3 (its function with coverage and mutants 13.2), the revision's 14.0, ECO 2's 14.6 (the edited netlist's proof 8.3,
most of it building release 1.4's routed database, and the directed run 4.6) and the derivative's 14.9. So CI is
within its 20-minute aim, with release 1.0's lane setting its length.

Right after, the revision's bench alone (``signoff run signoff/dcal_lp.toml --only bench``) took 20.8 seconds for its
twelve runs, 5.0 of them for ``lms`` with the carry-fold passes.

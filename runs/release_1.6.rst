Release 1.6 (run REL9)
======================

REL9 ran ``make release`` on a clean checkout of commit ``8aca841`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. It rebuilt
all five configurations from RTL to GDS and views, ran the sign-off command with its release bars on each, then our
own checks on every layout with their bad-input tests, and the proofs of the sign-off's survivors. The whole run took
151 minutes, 10 of them beside a CI run, and ended with ``make release exit 0``. The sign-off
command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL9.txt``. All five configurations stay signed off. Every one of our own checks
passed and each bad-input test failed as it must, among them the new ones of this release: the exact check's bad
input (``make ahb-errors-exact-test``), the derivative's six-edge hold in ``reset_hold`` and ``resets`` (``make
dcal_2to1-hold-delay-test``), the input paths of run I1 with their test, and the survivors' proofs with their tests on
mutants that are not equal (``make survivor-proofs survivor-proofs-test survivor-hold survivor-hold-test``).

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
     - REL1 to REL8
   * - dcal_eco1 (1.1)
     - ``add06f86e9cccd20``
     - REL2 to REL8
   * - dcal_1100 (1.2)
     - ``bd4c03f76946d39b``
     - G1, REL3 to REL8
   * - dcal_lp (1.4)
     - ``3350f4be44ced631``
     - LP2, REL7, REL8
   * - dcal_2to1 (1.5)
     - ``c74d1502313e31f2``
     - T1, REL8

Every database keeps its hash, so this release moved no layout. Every figure of the sign-off reports equals REL8's
except the bench's simulation time and the grade's control mutant figure below, and our own clock, lane path, Vt and
utilization reports differ from REL8's only in their paths and run times.

Testbench
---------

All 15 runs of each design file pass at the configuration's own period, with the exact check of a request that meets
the LMS commit (*DCAL testbench*, section Clock periods, item 12). In the design file's runs at 1.0 and 0.909 ns no
such request falls in the span or after it, and the port traces of release 1.0's and ECO 1's benches at 1.0 ns are the
released ones (``make bench-trace``: 24 same). Run B6 (*Testbench at any period*) took both benches over the 5 ps grid
from 0.55 to 1.5 ns on commit ``1252e04``, whose ``tb/`` is the released one::

    dcal: LMS commit requests in the span at 0 periods (0 with OKAY, 0 with ERROR), before it at 191 and after it at 95
    dcal_eco1: LMS commit requests in the span at 0 periods (0 with OKAY, 0 with ERROR), before it at 191 and after it at 96
    PASS 5157 runs at 191 periods from 0.550 to 1.500 ns: 5157 pass, 0 fail

``make release`` does not repeat the grid. The derivative's bench patch adds its COARSE_DELAY trials to ``reset_hold``
(151 core resets, 0 lane words differed in ``make dcal_2to1-dr24``) and to ``resets``.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 42

   * - Configuration
     - All, REL8 and REL9
     - Control, REL8 and REL9
     - Survivors in REL9
   * - dcal
     - 30 of 30, 30 of 30
     - 19 of 20, 19 of 20
     - 104 (97 set aside)
   * - dcal_eco1
     - 29 of 30, 29 of 30
     - 19 of 20, 19 of 20
     - 28, 104 (97 set aside)
   * - dcal_1100
     - 29 of 30, 29 of 30
     - 19 of 20, 18 of 20
     - 28, 97, 104
   * - dcal_lp
     - 29 of 30, 29 of 30
     - 14 of 20, 14 of 20
     - 29, 92, 96, 99, 100, 111, 112 (102 set aside)
   * - dcal_2to1
     - 28 of 30, 28 of 30
     - 14 of 20, 14 of 20
     - 7, 30, 92, 96, 99, 100, 112, 113 (102 set aside)

The survivors' proofs ran in this release (``make survivor-proofs survivor-proofs-test``, four at a time)::

    PROVED bridge_rel: the mutant equals the RTL at the part's ports (functional use, 2 or more core_clk edges per hclk period, 3311 registers, 29 s)
    PROVED bridge_eco1 ... (27 s), bridge_lp ... (29 s), bridge_2to1 ... (27 s)
    PROVED regs_eco1: the mutant equals the RTL at the part's ports (functional use, 3 or more core_clk edges per hclk period, 3344 registers, 77 s)
    PROVED regs_lp ... (41 s), regs_2to1 ... (47 s)
    PROVED hold_2to1: the mutant of dcal_lane_hold equals the RTL at its ports
    DIFFERENT hold_2to1_six: an output of dcal_lane_hold differs in frame 7
    DIFFERENT regs_eco1_high_bit: an output differs in step 76
    DIFFERENT bridge_rel_failed: an output differs in step 65
    DIFFERENT bridge_rel_scan: an output differs in step 31 (scan_mode 1, AHB reset rules)

The grade's control draw kept 97, which REL8 and the other draws set aside by the command's rule for changes of idle
pins. The command keeps such a mutant as a survivor when its analysis does not finish in time, as it did in B2, and
the draw still passes its bar at 90%. Run M2 put 97 to the survivors' miter, which finds it different only at the
idle table address pins that the proof compares, so it stays equal at the ports by reasoning. The survivors 28 (29,
30) and 104 (111, 112) are proved equal at the ports in functional use and the derivative's 7 equal to the lane hold
(run M1, ``make survivor-proofs`` in this run). The enable survivors 92, 96, 99, 100 and 112 (113) change only when a
clock runs and stay with the clock-gate watch.

REL8's record called the derivative's 7 a hold of six edges that no port can tell from eight. Both halves were wrong.
The sign-off's 7 inverts the count's bit on every edge and releases the hold on the eighth edge, and a real hold of six
edges shows at the coarse lanes, which the derivative's bench now checks.

CI
--

CI now runs in four lanes side by side after the shared sources and cell models are made once: release 1.0 with its
coverage, mutants, placement, proof and early sign-off; ECO 1 with its coverage and mutants and the grade's function
checks; the port traces, the exact check's bad input, the revision and the grade's early sign-off; and the derivative.
The lanes share the machine's threads, the two mutant lanes first. It runs everything it ran before, with the exact
check's bad input and the derivative's six-edge hold added (24 steps). On a clean clone of commit ``ab07279``, with
15 threads and beside REL9 on 8 threads, it passed in 9.9 minutes::

    24 passed, 0 failed
    real    9m56.320s

After REL9, on an idle machine, a clean clone of commit ``ab57c04``, whose code this record's commit keeps, passed the same 24 steps in
4.5 minutes on 15 threads (``real 4m31.874s``), with release 1.0's lane the longest at 4.5 minutes and ECO 1's at
3.8. Beside REL9, the longest lane was release 1.0's (9.9 minutes: function checks with coverage and 50 mutants 5.8
minutes, placement with its checks 2.4, early sign-off 1.5), and ECO 1's took 8.7 minutes, 7.1 of them in its
function check. On 8 threads, two to a lane, a clean clone of ``26bbbde`` (23 steps) took 14.5 minutes beside other simulations, against
24.3 minutes for the 24 steps run one after another on 8 threads in release 1.5.

What was not run or judged
--------------------------

- The DRC deck ran on the sign-off's sample of windows of each layout, as in REL8. Runs D1 to D4 left windows that no
  sample has drawn (*DRC samples*).
- The grid of B6 ran before this release on the released bench, and ``make release`` does not repeat it. No request
  fell in the span at any period, so the OKAY that it allows was never seen.
- Mutant 97 is equal at the ports by reasoning only, and the bridge's survivor is not equal in scan mode (run M1).
  The proofs start from registers at 0.
- The synchronizers' failure rate was not computed, and power, IR drop and macro paths remain estimates.

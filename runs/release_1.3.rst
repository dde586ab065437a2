Release 1.3 (runs REL5 and REL6)
================================

REL6 ran ``make release`` on a clean checkout of commit ``e639909`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. It rebuilt
release 1.0 from RTL to GDS and views, ECO 1 on its routed database and the 1100 grade from the patched RTL, ran the
sign-off command with its release bars on each, and then our own checks: on every layout, the port traces of the
testbench against the released bench's (``make bench-trace`` and its bad-input test), the SAT runs' bad inputs
(``make eco1-sat-test``), and the grade's refused settings and SAT runs. The whole run took 75.5 minutes, 16 of them
beside a CI run on 6 threads, and ended with ``make release exit 0``. The sign-off command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL6.txt``. The 1100 grade is signed off, and releases 1.0 and 1.1 stay signed off.
Every one of our own checks passed, and each bad-input test failed as it must.

REL5 had run the same on commit ``70b9ca1`` in 62.2 minutes, with the same verdicts (``signoff_REL5.txt``). Its
testbench still failed or refused runs at periods that no configuration uses, which run B5 then fixed, so REL6
repeated the release with the final testbench. Apart from the bench's simulation time, every figure of the sign-off
command and of our own checks is the same in both runs.

Databases
---------

In both runs the three routed databases have their released content hashes, so the testbench change moved no
layout:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Configuration
     - Database hash
     - Same as
   * - dcal (1.0)
     - ``76fd4072e01840c5``
     - REL1 to REL4
   * - dcal_eco1 (1.1)
     - ``add06f86e9cccd20``
     - REL2 to REL4
   * - dcal_1100 (1.2)
     - ``bd4c03f76946d39b``
     - G1, REL3 and REL4

Testbench items, REL4 against REL6
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Grade's item
     - REL4
     - REL6
   * - bench
     - 7 of 12 runs fail, 0.91 ns applied
     - 17 of 17 items, 0.909 ns applied
   * - coverage
     - error, runs fail
     - pass
   * - mutants
     - error, runs fail
     - 29 of 30 and 19 of 20 (survivors 28 and 104, 97 set aside)
   * - gatesim
     - 7 runs fail on both netlists
     - 24 of 24
   * - Latency, throughput
     - 10 cycles in 8 runs, 4.0
     - 10 cycles in all 12 runs, 4.0
   * - Power with the workload (TT)
     - 73.3 mW (activity at 0.910 ns)
     - 73.7 mW (activity at 0.909 ns)
   * - RTL simulation time of the bench's runs (sign-off figure)
     - not recorded
     - 21.6 s (13.7 s in REL5)

The mutants of releases 1.0 and 1.1 are as in release 1.2: 30 of 30 and 19 of 20 for release 1.0 (survivor 104, 97
set aside), 29 of 30 and 19 of 20 for ECO 1 (survivors 28 and 104, 97 set aside). The bench's runs of release 1.0 and
of ECO 1 took 17.4 s and 20.2 s of RTL simulation, within the command's 40 seconds. At a release the command judges
coverage and mutants on the twelve runs of the design file alone, so the SAT runs of the extra bench count only in
the runs without release bars (B2, B4). The grade's power rose by 0.5%, because its workload is now simulated at
0.909 ns instead of 0.910 ns. The static drop stays 1.17% (8.2 mV). Every other figure of the three configurations
equals REL4's.

CI (``.ci/run``) passed on clean clones of the code of REL5 (commits ``1536de6`` and ``c0b0f27``, in 15.6 and 12.2
minutes) and of REL6 (commit ``e639909``, in 16.3 minutes with 6 threads while REL6 shared the machine, and commit
``54d1d2d``, with this record, in 14.5 minutes with 8 threads): 12 steps passed, 0 failed, each time.

What was not run or judged
--------------------------

- The sign-off command judged no planted fault (the project lists none), no antenna rule (the kit has none), no
  committed view and no lower level, and release 1.0 has no frozen database, as in earlier releases.
- The DRC deck ran on the command's sample of 44 windows of each layout. Runs D1 and D2 had checked more windows of
  releases 1.0 and 1.2, and about 119 windows of the grade have never been checked.
- The release runs each configuration's bench at its own period only. The bench ran at every period from 0.55 to
  1.5 ns in steps of 5 ps in run B5 (``make bench-periods``), which ``make release`` does not repeat.
- Mutant 97 is set aside by the command's rule without proof, and survivors 28 and 104 are equivalent at the ports
  by reasoning only (*DCAL testbench*, section Cases not checked).
- Power, IR drop and every path through a macro rest on the macros' typical-only views and assumed power, so they are
  estimates.

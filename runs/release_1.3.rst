Release 1.3 (run REL5)
======================

REL5 ran ``make release`` on a clean checkout of commit ``70b9ca1`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. It rebuilt
release 1.0 from RTL to GDS and views, ECO 1 on its routed database and the 1100 grade from the patched RTL, ran the
sign-off command with its release bars on each, and then our own checks: on every layout, the port traces of the
testbench against the released bench's (``make bench-trace`` and its bad-input test), the SAT runs' bad inputs
(``make eco1-sat-test``), and the grade's refused settings and SAT runs. The whole run took 62.2 minutes and ended
with ``make release exit 0``. The sign-off command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL5.txt``. The 1100 grade is signed off, and releases 1.0 and 1.1 stay signed off.
Every one of our own checks passed, and each bad-input test failed as it must.

Databases
---------

The three routed databases have their released content hashes, so the testbench change moved no layout:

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

Testbench items, REL4 against REL5
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Grade's item
     - REL4
     - REL5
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

The mutants of releases 1.0 and 1.1 are as in release 1.2: 30 of 30 and 19 of 20 for release 1.0 (survivor 104, 97
set aside), 29 of 30 and 19 of 20 for ECO 1 (survivors 28 and 104, 97 set aside). At a release the command judges
coverage and mutants on the twelve runs of the design file alone, so the SAT runs of the extra bench count only in
the runs without release bars (B2, B4). The grade's power rose by 0.5%, because its workload is now simulated at
0.909 ns instead of 0.910 ns. The static drop stays 1.17% (8.2 mV). Every other figure of the three configurations
equals REL4's.

CI (``.ci/run``) passed on a clean clone of commit ``1536de6``, which holds the same code as ``70b9ca1``, in 15.6
minutes with 6 threads while REL5 shared the machine, and again on a clean clone of ``c0b0f27``, with this record,
in 12.2 minutes with 8 threads on an idle machine: 12 steps passed, 0 failed, each time.

What was not run or judged
--------------------------

- The sign-off command judged no planted fault (the project lists none), no antenna rule (the kit has none), no
  committed view and no lower level, and release 1.0 has no frozen database, as in earlier releases.
- The DRC deck ran on the command's sample of 44 windows of each layout. Runs D1 and D2 had checked more windows of
  releases 1.0 and 1.2, and about 119 windows of the grade have never been checked.
- The testbench was not run at periods other than those of B3, and at 0.4, 1.2 and 1.5 ns three runs still fail on
  their own scenario timing. No configuration runs at those periods.
- Mutant 97 is set aside by the command's rule without proof, and survivors 28 and 104 are equivalent at the ports
  by reasoning only (*DCAL testbench*, section Cases not checked).
- Power, IR drop and every path through a macro rest on the macros' typical-only views and assumed power, so they are
  estimates.

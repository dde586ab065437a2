Release 1.9 (run REL13)
=======================

REL13 is ``make release`` on a clean checkout of commit ``26336b1`` placed beside the lock folder, with an empty home
folder, 8 threads for the layouts and nothing heavy beside it. It ran from 04:25 to 06:26 (2 h 0 min) on the machine
of release 1.9, a new machine on which nothing had been built before, so every layout started from the sources.
``make release`` ended with exit 0:

::

    signoff-verdict: every sign-off passed with its own checks and the survivors' proofs
    06:26:18 make release exit 0

Layouts and views of all nine configurations took 17.5 minutes, and every database came out at its hash (SHA-256 of
the routed database, first 16 digits):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Configuration
     - Release
     - Database hash
   * - dcal
     - 1.0
     - ``76fd4072e01840c5``
   * - dcal_eco1
     - 1.1
     - ``add06f86e9cccd20``
   * - dcal_1100
     - 1.2
     - ``bd4c03f76946d39b``
   * - dcal_lp
     - 1.4
     - ``3350f4be44ced631``
   * - dcal_2to1
     - 1.5
     - ``c74d1502313e31f2``
   * - dcal_lp_eco2
     - 1.7
     - ``e1a4b8cc3d552551``
   * - dcal_lp_eco3
     - 1.8
     - ``4ea6bca5224bf85d``
   * - dcal_2to1_eco1
     - 1.8
     - ``68bc42a0aac53dd4``
   * - dcal_1100_eco1
     - 1.9
     - ``a6f1f8cc8a8f2d97`` (as J0)

The three streams then ran the nine sign-offs under the release bars with our own checks of each, in the order of
``scripts/release.sh``, ECO 4's after the grade's in stream a. No step failed. The sign-offs took 14 to 22 minutes
each at 5 threads (ECO 4's 17 minutes, its own checks 7), and the survivors' proofs 9 minutes. The sign-off command
printed (``runs/signoff_REL13.txt``)::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures from the sign-off reports of REL13:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 12 12 12

   * - Configuration
     - Mutants, all and control
     - Worst setup (ps)
     - Worst hold (ps)
     - Power (mW)
     - IR drop
     - Latency (cycles)
   * - dcal
     - 30/30, 19/20
     - +0.7
     - +3.7
     - 67.13
     - 1.00%
     - 10
   * - dcal_eco1
     - 29/30, 19/20
     - +0.7
     - +3.7
     - 67.27
     - 1.00%
     - 10
   * - dcal_1100
     - 29/30, 19/20
     - +1.0
     - +3.1
     - 73.66
     - 1.17%
     - 10
   * - dcal_lp
     - 29/30, 16/20
     - +0.5
     - +3.4
     - 61.89
     - 0.99%
     - 10
   * - dcal_2to1
     - 28/30, 16/20
     - +1.9
     - +2.1
     - 61.88
     - 1.05%
     - 10
   * - dcal_lp_eco2
     - 28/30, 16/20
     - +0.5
     - +3.4
     - 61.90
     - 0.99%
     - 10
   * - dcal_lp_eco3
     - 28/30, 16/20
     - +0.5
     - +3.4
     - 61.90
     - 0.99%
     - 10
   * - dcal_2to1_eco1
     - 28/30, 16/20
     - +1.9
     - +2.1
     - 61.88
     - 1.05%
     - 10
   * - dcal_1100_eco1
     - 28/30, 19/20
     - +1.0
     - +3.1
     - 73.67
     - 1.17%
     - 10

The mutant draws of the eight earlier configurations equal REL12's, and ECO 4's equal J2's. The worst slacks, power,
IR drop and latency of every configuration equal the README's table (REL11, H1, H2 and J2). ECO 4's own checks
repeated J0 and J3: the edited netlist proves equal to the patched RTL and both wrong edits are refused, the lane runs
fail on release 1.2's RTL and pass on ECO 4's at 0.909 ns, the six-edge hold fails both runs, the four-state reset
run passes, and the lane comparison with release 1.2 reads the figures of *ECO 4: runs J0 to J3* (offsets at SS
-13.09 to -10.33 ps, largest change 0.06 ps; lane clock spread 8.9 and 8.8 ps).

Not run or judged: DRC beyond the sign-off's sample of windows, the bench at every core_clk period (``make
bench-periods``), and the memory peak and CPU time of the run, which were not recorded.

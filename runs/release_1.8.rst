Release 1.8 (run REL12)
=======================

REL12 is ``make release`` on a clean checkout of commit ``63aa536`` placed beside the lock folder, with an empty home
folder, 8 threads for the layouts and nothing heavy beside it. It ran from 00:08 to 02:05 (1 h 57 min) on the machine
of release 1.8, which ran CI in about half of release 1.7's time (runs U1 and U2), so the time is not comparable with
REL11's 3 h 7 min. ``make release`` ended with exit 0:

::

    signoff-verdict: every sign-off passed with its own checks and the survivors' proofs
    02:05:29 make release exit 0

Layouts and views of all eight configurations took 17 minutes, and every database came out at its hash:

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
     - ``4ea6bca5224bf85d`` (as H1 and H3)
   * - dcal_2to1_eco1
     - 1.8
     - ``68bc42a0aac53dd4`` (as H2 and H3)

The three streams then ran the eight sign-offs under the release bars with our own checks of each, in the order of
``scripts/release.sh``, ECO 3's and the derivative's first ECO's at the ends of streams c and b and their lane
comparisons at the end of stream a. No step failed. The sign-offs took 15 to 21 minutes each at 5 threads, and the
survivors' proofs 8 minutes. The sign-off command printed (``runs/signoff_REL12.txt``)::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant draws beside REL11's (all, then control):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Configuration
     - REL11
     - REL12
   * - dcal
     - 30/30, 18/20
     - 30/30, 19/20
   * - dcal_eco1, dcal_1100
     - 29/30, 18/20
     - 29/30, 19/20
   * - dcal_lp
     - 28/30, 15/20
     - 29/30, 16/20
   * - dcal_2to1
     - 28/30, 16/20
     - 28/30, 16/20
   * - dcal_lp_eco2
     - 27/30, 16/20
     - 28/30, 16/20
   * - dcal_lp_eco3, dcal_2to1_eco1
     - (H1, H2: 28/30, 16/20)
     - 28/30, 16/20

The higher counts are likely the command's analyses of equivalent mutants ending within their CPU limits more often
on this faster machine, which was not traced. The worst setup and hold slacks, the power, the IR drop and the latency
of every configuration equal those of the README's table (REL11 for the six of release 1.7, H1 and H2 for the two of
release 1.8). This is the first release run with the stream order of
commit ``c9464ce``, in which the revision's checks wait for ECO 1's sign-off, and it ended with exit 0.

Not run or judged: DRC beyond the sign-off's sample of windows, the bench at every core_clk period (``make
bench-periods``), and the memory peak and CPU time of the run, which were not recorded.

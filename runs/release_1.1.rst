Release 1.1 (run REL2)
======================

REL2 ran ``make release`` on a clean checkout of commit ``c2691f7`` with an empty home folder and 8 threads, placed
beside the lock folder, so that both configurations compared the project's limits with the locked ones. ``make
release`` rebuilds release 1.0 from RTL to GDS and views, then ECO 1 on its routed database, runs the sign-off command
with its release bars on each (``signoff/dcal.toml`` and ``signoff/dcal_eco1.toml``), then our own checks on each
layout, the ECO's equivalence proof and mutants, and the bad-input tests. The whole run took 49.8 minutes, of which
the two sign-off runs took about 15 and 14. It ended::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and every one of our own scripts passed on both layouts, with each bad-input test failing as intended. The verdict
lines are in ``signoff_REL2.txt``. The release bars found nothing open in either configuration, and no item is pending.

Databases
---------

The 1.0 routed database has REL1's content hash, ``76fd4072e01840c5``, and its DEF is byte for byte REL1's, so the
release that 1.1 was made from is the one REL1 signed off. The ECO's routed database (``add06f86e9cccd20``) and DEF are
byte for byte those of runs X3 and X4 (*runs/eco1.rst*). The ECO's log again reads::

    ECO1: 58 cells added, 0 moved or removed, 105 nets to route
    ECO before: WC 96.5 26.6 BC 326.2 8.7 shift_WC 956.1 26.6 shift_BC 975.9 8.7, slew and capacitance violations 0

and the post-route repair that follows changed nothing.

.. list-table:: ECO 1 against the targets of its plan
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off frozen)
     - Target
     - REL2
   * - cells_added
     - at most 87
     - 58 (8 SDFHx1, 50 gates, 8.0 um2)
   * - cells_removed, cells_moved, cells_resized
     - 0
     - 0, 0, 0
   * - nets_rerouted
     - at most 189
     - 119 (105 of the ECO, 14 neighbours)

Timing before and after
-----------------------

.. list-table:: Sign-off figures, 1.0 and 1.1 layouts of REL2
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0
     - 1.1
   * - Worst setup slack (lane F1 port at FF)
     - +0.7 ps
     - +0.7 ps
   * - Worst hold slack (lane ports at SS)
     - +3.7 ps
     - +3.7 ps
   * - Worst hold slack at FF, func and shift
     - +8.5 ps
     - +8.5 ps
   * - Lane offsets at SS, at FF
     - -12.3 to -10.0, -6.5 to -3.3 ps
     - the same
   * - Lane clock spread at SS, at FF
     - 8.1, 3.9 ps
     - the same
   * - core_clk skew and insertion delay at SS
     - 21.2, 248.3 ps
     - 21.3, 248.5 ps
   * - Power (TT, workload), IR drop
     - 67.1 mW, 1.00%
     - 67.3 mW, 1.00%
   * - Cells, SLVT share
     - 48,497, 1.3%
     - 48,555, 1.3%

The new paths are listed in *runs/eco1.rst* (X3), whose layout is REL2's. The dac_ck falls of lanes C1 and F1 at SS
are 0.1 ps later and the core_clk insertion delay 0.2 ps longer, because eight new sinks hang on three leaves of the
tree. The hold of the scan_out ports in the views' check moved by -7.6 to +14.0 ps with no change of delay, because
their budget counts from the register nearest the mean scan_clk arrival, and that choice moved with the mean
(*DCAL integration notes*, Release 1.1).

Our own checks
--------------

On both layouts: the clock report and the lane path report passed at SS and FF, Vt and utilization passed (1.3% SLVT,
52.3%), the scan shift simulation passed on all 16 chains in both simulators (353 and 354 flops on the ECO's
chains), and the four-state reset check passed (on the patched RTL for the ECO). The unit report was written for
both. On ECO 1: the equivalence proof showed the routed netlist equal to the patched RTL (exit 0), and ``make eco1-mutants``
caught 19 of its 20 mutants in the ECO's testbench, with ``read_without_hit`` listed as equivalent. The bad-input
tests of release 1.0 ran as before, and ``make eco1-mutants-test`` failed on a mutant that changes only a comment,
as it must.

Not run or not judged
---------------------

- DRC ran on the command's sample of 44 of the die's 216 windows on each layout.
- Mutant 104 (both configurations), mutant 28 of the ECO's draw and ``read_without_hit`` survive. They are taken as
  equivalent at the ports from a reading of the front end, without a proof (*runs/eco1.rst*, X4).
- The bad-input tests of the clock report, the lane path report, the Vt check and the scan and reset simulations
  ran on release 1.0's layout only. The scripts are the same for the ECO.
- Power, IR drop and every path through a macro rest on the macros' typical-only views and assumed power, and are
  estimates.
- The command judged no planted fault, no antenna rule, no committed view and no lower level.

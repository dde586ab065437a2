Release 1.2 (runs REL3 and REL4)
=================================

REL4 ran ``make release`` on a clean checkout of commit ``b3fecfb`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. ``make
release`` rebuilds release 1.0 from RTL to GDS and views, then ECO 1 on its routed database, then the 1100 grade from
the patched RTL, runs the sign-off command with its release bars on each (``signoff/dcal.toml``,
``signoff/dcal_eco1.toml``, ``signoff/dcal_1100.toml``), and our own checks on each layout. The whole run took 50.0
minutes, of which the three sign-off runs took about 11, 10 and 9. It ended::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dcal_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

and ``make release`` ended with ``1100 grade failed: sign-off``, after every one of our own checks had run and
passed.

REL3 had run the same on commit ``2855169`` (64.1 minutes) with the same verdicts, databases and
figures (``signoff_REL3.txt``). After it, the make rule that collects the grade's failures changed, because ``make -n
signoff`` ran the grade's sign-off command, and a comment of the grade's settings and the documents changed. REL4
repeated the release on the final code. Its report figures and our own reports equal REL3's, apart from the time each
step took.

The verdict lines are in ``signoff_REL4.txt``. Releases 1.0 and 1.1 pass as before. The grade fails under the
release bars only on the items that ``signoff/pending`` lists, all of them testbench runs at 0.909 ns (run B1), so it
is not signed off. Every check of its layout, constraints and netlists passed.

Databases
---------

The three routed databases have the content hashes of their earlier runs, and their DEF files are byte for byte the
same:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Configuration
     - Database hash
     - Same as
   * - dcal (1.0)
     - ``76fd4072e01840c5``
     - REL1, REL2, G0 and REL3
   * - dcal_eco1 (1.1)
     - ``add06f86e9cccd20``
     - X3, X4, REL2 and REL3
   * - dcal_1100 (1.2)
     - ``bd4c03f76946d39b``
     - G1 and REL3

So the constraints' period variable leaves releases 1.0 and 1.1 as released, and the grade's figures below are
those of G1 (*runs/grade_1100.rst*), now from the release run.

The grade beside release 1.1
----------------------------

The figures are REL4's, which equal REL3's.

Worst setup slack at SS and hold at FF in func mode, by path class, in ps. Each endpoint counts once, in the class of
its worst path. Classes bounded by one core_clk period lose 91 ps of budget in the grade, and the repair won most of
it back (*DCAL speed grade 1100 plan*).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup, 1.1
     - Setup, 1.2
     - Hold FF, 1.1
     - Hold FF, 1.2
   * - Level-table read (estimate)
     - +665.4
     - +593.0
     - +177.3
     - +170.4
   * - Level-table address (estimate)
     - +353.0
     - +250.9
     - +19.6
     - +26.8
   * - Residual and coarse stage
     - +122.5
     - +87.8
     - +15.6
     - +13.4
   * - FIR
     - +144.3
     - +122.1
     - +20.8
     - +19.1
   * - Coefficient bank
     - +206.0
     - +169.8
     - +27.0
     - +27.1
   * - Transport and launch flops
     - +449.4
     - +476.1
     - +13.3
     - +16.3
   * - LMS engine
     - +118.9
     - +60.3
     - +18.1
     - +18.6
   * - Capture and register file
     - +113.6
     - +113.8
     - +21.9
     - +27.2
   * - West samples
     - +284.4
     - +199.4
     - +16.8
     - +15.3
   * - West observation
     - +243.3
     - +150.7
     - +12.4
     - +9.5
   * - Other macro pins (estimate)
     - +513.4
     - +415.0
     - +12.2
     - +13.9
   * - Bridge, core_clk side
     - +227.2
     - +285.1
     - +23.5
     - +23.5
   * - hclk and core_clk crossings
     - +657.4
     - +545.7
     -
     -
   * - AHB front end on hclk
     - +1,861.8
     - +1,725.4
     - +9.2
     - +8.9
   * - Scan links, func mode
     - +485.9
     - +399.0
     - +8.5
     - +8.9

.. list-table:: Other figures of the sign-off and of our own reports
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.2
   * - Lane window, setup and hold at SS
     - +1.3, +3.7 ps
     - +1.6, +3.1 ps
   * - Lane window, setup and hold at FF
     - +0.7, +14.7 ps
     - +1.0, +14.1 ps
   * - Lane offsets at SS, at FF
     - -12.3 to -10.0, -6.5 to -3.3 ps
     - -13.1 to -10.3, -7.0 to -3.5 ps
   * - Lane clock spread at SS, at FF
     - 8.1, 3.9 ps
     - 8.9, 4.8 ps
   * - dac_ck rise after the half period, less its fall, SS
     - 7.6 to 13.9 ps
     - 6.4 to 12.8 ps
   * - core_clk skew and insertion delay at SS
     - 21.3, 248.5 ps
     - 22.2, 244.7 ps
   * - Power (TT, workload)
     - 67.3 mW
     - 73.3 mW
   * - IR drop, worse rail
     - 1.00% (7.0 mV)
     - 1.17% (8.2 mV)
   * - Cells, SLVT share, starting utilization
     - 48,555, 1.3%, 52.3%
     - 48,645, 0.8%, 52.4%

Power and IR drop rest on the macros' assumed power and every path through a macro on their typical-only views, so
those figures are estimates.

Our own checks
--------------

On all three layouts: the clock report and the lane path report passed at SS and FF, Vt and utilization passed, the
scan shift simulation passed on all 16 chains in both simulators, and the four-state reset check passed (on the
patched RTL for 1.1 and the grade). The unit report was written for each. On ECO 1: the equivalence proof of the
routed netlist (exit 0), and ``make eco1-mutants`` with 19 of 20 caught and ``read_without_hit`` listed as
equivalent, as in REL2. On the grade: the equivalence proof of its routed netlist against the patched RTL (exit 0),
its LEF's size and 337 pins equal to release 1.0's, and the four testbench runs with an hclk drift of -10 ps, which
pass. Every bad-input test failed as intended: those of release 1.0, ``make eco1-mutants-test``, the LEF pin check
on a copy with one pin shape changed, and the drift run with the released drift, which the bench refuses.

Not run or not judged
---------------------

- The seven testbench runs of B1 at 0.909 ns, their gate-level runs, coverage and mutants of the grade are open, with
  their causes, in ``signoff/pending``. The SAT cycle rule was not checked at 0.909 ns.
- DRC ran on the command's sample of 44 of the die's 216 windows on each layout. On the grade, run D2 took it over 97.
- Mutant 104 (1.0 and 1.1), mutant 28 of ECO 1's draw and ``read_without_hit`` survive, as in REL2. They are taken as
  equivalent at the ports from a reading of the front end, without a proof.
- The bad-input tests of the clock report, the lane path report, the Vt check and the scan and reset simulations ran
  on release 1.0's layout, and those of the LEF pin check and the drift runs on the grade.
- The synchronizers' failure rate at 1.1 GHz was not computed (DR29).
- The command judged no planted fault, no antenna rule, no committed view and no lower level.

Release 1.5 (run REL8)
======================

REL8 ran ``make release`` on a clean checkout of commit ``5af8176`` with an empty home folder and 8 threads, placed
beside the lock folder, so that every configuration compared the project's limits with the locked ones. It rebuilt
release 1.0 from RTL to GDS and views, ECO 1 on its routed database, the 1100 grade, the low-power revision and the
2:1 derivative from their patched RTL, ran the sign-off command with its release bars on each, and then our own checks
on every layout and their bad-input tests. The whole run took 144 minutes, 20 of them beside a CI run on 6 threads and
most of the rest beside samples of the DRC deck on 6 to 8 threads, and ended with ``make release exit 0``. The
sign-off command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The full verdicts are in ``signoff_REL8.txt``. The 2:1 derivative is signed off, and releases 1.0, 1.1, 1.2 and 1.4
stay signed off. Every one of our own checks passed, and each bad-input test failed as it must. For the derivative:
the clock report, lane paths, Vt share and utilization, the scan shift through all 16 chains in both simulators, the
four-state reset run with the gate enables and the hold known, the power by kind beside release 1.4's, the equivalence
of the routed netlist, the floorplan check and its refusal of the 3:2 placement, the LEF pins (207.36 x 103.68 um,
release 1.0's 337 pins) and their refusal of a lost pin, the proof of the hold and its two wrong fixes, the reset
check's refusal of a count without reset, the DR24 run on release 1.4's RTL and on the derivative's, the gate and hold
watches over all 16 runs, the hold's mutants (12 of 13 caught, one listed), the judge on an unchanged design, release
1.4's enable mutants on the derivative (14 of 16 caught, two listed), the slack classes, stage positions and the
enable cone.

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
     - REL1 to REL7
   * - dcal_eco1 (1.1)
     - ``add06f86e9cccd20``
     - REL2 to REL7
   * - dcal_1100 (1.2)
     - ``bd4c03f76946d39b``
     - G1, REL3 to REL7
   * - dcal_lp (1.4)
     - ``3350f4be44ced631``
     - LP2, REL7
   * - dcal_2to1 (1.5)
     - ``c74d1502313e31f2``
     - T1

The four released databases keep their hashes, so the derivative moved none of them. The derivative's database is
run T1's, and so are its figures: *2:1 derivative: run T1* in the run records gives them beside release 1.4's, and the
generated pin table and east-interface figures name REL8.

The derivative's sign-off
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (REL8)
     - 1.4 (dcal_lp)
     - 1.5 (dcal_2to1)
   * - Power in the workload at TT (mW)
     - 61.89
     - 61.88
   * - Worst setup, hold (ps)
     - +0.5, +3.4
     - +1.9, +2.1
   * - Static IR drop, worse rail (%)
     - 0.99
     - 1.05
   * - Wire length (um)
     - 299,812
     - 311,286
   * - Die area, cell area (um2)
     - 21,428, 7,282
     - 21,499, 7,318
   * - Control mutants caught by the design file's runs
     - 14 of 20
     - 14 of 20

The derivative's control draw keeps six survivors, the same changes as release 1.4's in REL8: five terms of the LMS
gates' enables (92, 96, 99, 100 and 113, release 1.4's 92, 96, 99, 100 and 112), which change only when a clock runs,
and the bridge's request condition stuck at 1 (112, release 1.4's 111). The whole draw keeps the hold counter's reset
value with one bit inverted (7), which makes a hold of six edges that no port can tell from eight, and a register file
read constant (30, release 1.4's 29). The hold watch, which the sign-off bench may not carry, catches the first kind
of change in ``make dcal_2to1-mutants``.

What was not run or judged
--------------------------

- The DRC deck ran on the sign-off's sample of 47 windows in REL8. Further samples of the same layout are recorded in
  ``drc_samples.rst`` (D4): 30 samples took in 179 of the 231 windows, and 52 over the macro rows and at some corners
  were not checked.
- The run ``reset_hold`` is an extra run, which the sign-off does not judge at a release. ``make dcal_2to1-dr24`` and
  ``make dcal_2to1-gate-watch`` ran it in REL8, and the design file's run ``resets`` checks the lanes through short
  resets.
- The synchronizers' failure rate was not computed, and power, IR drop and macro paths remain estimates.

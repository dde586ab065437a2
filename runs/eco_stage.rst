E1, E2: the post-route ECO stage
================================

The flow gained an ECO stage after detailed routing (``flow/eco.tcl``, ``make eco``). It reads the routed design,
extracts it with the platform's extraction rules, times it in ``func`` and ``shift`` at both corners (four scenes), and
repairs setup, hold, slew and capacitance where any scene misses. Only new and resized cells move in the legalization
that follows, the nets whose pins changed or moved are routed again incrementally, and the fillers go back in. The log
lists every cell it adds, resizes or removes. The final stage then reads the ECO's database.

E1 is the stage on the layout of run F4 (commit ``09c0d28``, ``make eco``). Every scene meets a margin of zero, and no
slew or capacitance limit is broken, so nothing changed. The final DEF is byte for byte that of F4. From the log::

    ECO before: WC 97.0 26.6 BC 326.2 8.7 shift_WC 956.1 26.6 shift_BC 975.9 8.7, slew and capacitance violations 0
    ECO: every scene meets the margins (setup 0, hold 0) and no limit is broken, so the routed design is kept unchanged

The figures are the worst setup and hold slack of each scene in ps. They leave out the lane ports, which the flow's
own copy of the constraints cuts because the lanes are balanced by hand and judged one corner at a time. The setup
figure of ``func`` at WC is on the LMS engine's accumulators.

E2 exercised the repair branch, which the current layout does not reach. The same database was run with a hold
margin of 12 ps (``DCAL_ECO_HOLD_MARGIN=12``, in a separate build folder), so that every hold end under 12 ps became a
miss. The stage then changed the layout and routed it clean:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After E2
   * - Worst hold slack, WC and BC (ps)
     - 26.6, 8.7
     - 38.3, 14.0
   * - Worst setup slack, WC (ps)
     - 97.0
     - 97.0
   * - Cells added, resized, removed
     -
     - 1,386 (1,382 BUFx2 and 4 BUFx4), 182, 0
   * - Nets routed again
     -
     - 2,766
   * - Router violations
     - 0
     - 0

E2's layout was not signed off and is not used. The 12 ps margin is only a test of the branch: the sign-off hold figure
already meets the specification, so the stage keeps a margin of zero (``flow/config.mk``).

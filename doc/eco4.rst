ECO 4 plan: both lane mends in the 1100 grade
=============================================

The 1100 grade (``dcal_1100``, release 1.2) is release 1.1's function laid out at 0.909 ns, so it has both lane
faults of a core reset that releases 1.7 and 1.8 mend in the 1.0 GHz configurations. After a reset of one to three
synchronized cycles the lanes carry words made of samples from before the reset (DR24, DR51), and a lane that
CTRL.LANE_EN holds off gets a dac_ck edge half a cycle early in the first cycle of the reset (*ECO 3 plan*). ECO 4
brings both mends to the grade as the configuration ``dcal_1100_eco1``, by one edit of release 1.2's routed database
(``bd4c03f76946d39b``), so that the grade keeps its layout, its timing at 0.909 ns and its lane window.

Sources
-------

The grade's RTL is release 1.1's (``rtl/`` with ``eco/rtl.patch``). The lane hold patch of the derivative
(``eco/2to1_rtl.patch``) and the forwarding hold patch of release 1.8 (``eco/fwd_hold_rtl.patch``) apply to it as
they stand: the low-power revision's clock gates, on which they were first made, are in other parts of
``rtl/dcal.sv`` and in other files. The same holds for the two bench patches (``eco/2to1_bench.patch``,
``eco/fwd_hold_bench.patch``) on the grade's bench. So the ECO's sources are release 1.2's with these four patches,
and no new patch is needed. The patched RTL's synthesis at 0.909 ns is the reference of the equivalence check.

Change in the netlist
---------------------

The edit is ECO 2's and ECO 3's together, made by their own netlist scripts (``flow/eco2_netlist.tcl``, then
``flow/fwd_hold_netlist.tcl``) on patch points that ``scripts/lane_mends_points.py`` finds in release 1.2's routed
netlist:

- the lane hold, a 3-bit counter and a hold flop with 12 gates, placed at the centre of the 88 transport flops
  (about 157, 63 um);
- for each of the 10 reset copies that the transport flops' D cones read, one OR2 (active-high inputs) or AND2 of
  the inverted hold (active-low inputs), which the cone's reset inputs move onto;
- the 4 new flops on the 4 shortest scan chains, each between two core flops outside the lanes;
- the reset input of the AND2 ahead of each lane's ``stopped`` moved onto its LANE_EN input, in metal alone.

One choice differs from ECO 2. Every net on a pin of a lane cell stays as routed, as in ECO 3, because the router
moved a core_clk leaf into two lane gates of the derivative when it could. The transport flops are lane cells, so
their clock leaves and scan enables are held, and the new flops take theirs from the nearest core flop outside the
lanes on an ungated leaf instead (``u_coef_bank.active_tap[0][5][7]``, leaf ``clknet_leaf_162__06039_``). The new
path from the hold flop to the transport stages has one cycle, like every other path to them.

The edited netlist is proved equal to the patched RTL's synthesis before anything is placed (``make
dcal_1100_eco1-edit-proof``), with the four forwarding hold registers' names given to the checker as in ECO 3. The
proof must refuse both wrong edits of the earlier plans: the active-low reset inputs on OR(reset, hold), and the
lane enables moved onto the reset (``make dcal_1100_eco1-edit-proof-test``).

Layout
------

The edit runs on a copy of release 1.2's routed database. The 26 new cells start at their planned places and the
placer puts them on the nearest free sites with every cell of the start locked. The new nets and the 22 existing
ones that the edit touches are routed again, while 906 lane nets are held as special wiring, and the stage fails if
any of them differs from the start afterwards. Release 1.2's post-route repair then runs with every instance and
net of the start marked not to be touched, so that it can only work on the ECO's cells and nets, and the final
stages follow unchanged.

At 0.909 ns release 1.2 has +60.3 ps of setup slack on its worst register path at SS (sign-off of run REL12), so
one gate more on the transport stages' reset paths is expected to fit. The lane window (+1.0 ps setup at
FF, +3.1 ps hold at SS) rests on the held lane nets and the locked lane cells, which the ECO does not touch.

The sign-off configuration holds the layout to its start with a [frozen] table (placement, pins, pin order,
outline and clock tree, with the lane hold's flops excepted as new sinks) and to these goals, set before the layout
ECO first ran:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Bound
     - Planned
   * - cells added
     - 40
     - 26, and up to 14 repair buffers on the new nets
   * - cells removed, moved, resized
     - 0
     - 0
   * - nets rerouted
     - 100
     - 48 (26 new and 22 touched), and the router's rip-ups

If the ECO cannot keep the grade's timing or its lane window, the grade is laid out afresh from the patched sources
under the same limits instead.

Checks
------

The bench runs ``reset_hold`` and ``reset_lane_clock`` at 0.909 ns must fail on release 1.2's RTL, each first on its
own fault, and pass on the patched RTL (``make dcal_1100_eco1-lane-runs``). The sign-off runs both with the grade's
SAT runs. The lane paths, offsets and clocks at SS and FF are compared with release 1.2's (``make
dcal_1100_eco1-lane-compare``), and the four-state reset run checks the lane hold's state (``make
dcal_1100_eco1-reset``).

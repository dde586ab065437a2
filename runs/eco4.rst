ECO 4: runs J0 to J3
====================

ECO 4 (``dcal_1100_eco1``, on release 1.2's routed database) adds the lane hold and the forwarding hold to the 1100
grade in one edit (*ECO 4 plan: both lane mends in the 1100 grade*). J0 is the edit with its proof and the layout, J1
the first whole sign-off with ``--record``, and J2 the sign-off under the release bars. All ran on 8 threads from
the sources of commit ``1077dc0``, apart from the make rule of the picture (``e51aaa1``), which changes no result.

Both faults on release 1.2's RTL
--------------------------------

The locked lane patches and bench patches applied to release 1.2's sources (release 1.1's copy) as they stand, with
line offsets only. With the patched bench at 0.909 ns, release 1.2's RTL fails both runs on its own fault first, and
the patched RTL passes both (``make dcal_1100_eco1-lane-runs``, 59 s):

::

    released  MISMATCH [reset_hold] cycle 1 at 6457.764 ns: F0 7efe000 in output cycle 1 after a core reset of 1 cycle, the idle word is 0, from samples taken before the reset
    released  MISMATCH [reset_lane_clock] cycle -1 at 5656.480 ns: dac_ck[1] 1 while core_clk is high after edge R+0, R the first edge of a core reset of 1 cycle, LANE_EN 0101 before it, expected 0
    mended    151 core resets: 1541 cycles with 6164 lane words against the idle codes, 0 differed, then 34901 cycles against the model
    mended    lane clocks through 98 core resets with lanes held, at 11561 rising and 11558 falling core_clk edges: 80206 dac_ck values, 0 differed (C0 0, C1 0, F0 0, F1 0)

On release 1.2's RTL ``reset_lane_clock`` also meets the old lane words of the first fault later in the run, so the
check of that run asks only that its first mismatch is the early dac_ck edge.

J0: the edit and its proof
--------------------------

The patch points took 11 s on release 1.2's routed netlist. Its transport stages read the core reset through 10
copies, 6 of them active-high (OR2x4 or OR2x2 planned) and 4 active-low (AND2x2), as in release 1.4. The forwarding
hold gates are AND2x2 cells whose reset inputs leave ``net2463`` (C0, C1) and ``net2470`` (F0, F1). Every net on a
pin of a lane cell is held, 906 nets, and with that list the transport flops' clock leaves and scan enables are held
too, so the points script took the new flops' clock and scan enable from the nearest core flop outside the lanes,
``u_coef_bank.active_tap[0][5][7]`` on ``clknet_leaf_162__06039_``, about 5 um from the lane hold. The scan links
went onto chains 7 to 10 (353 flops each), which leaves the 16 chains at 353 or 354.

The patched RTL's synthesis at 0.909 ns took 10 s. The edited netlist proved equal to it on the first try (exit 0,
registers free, scan_en held at 0), with the four forwarding hold registers' names given as in ECO 3. Both wrong
edits are refused (``make dcal_1100_eco1-edit-proof-test``, 61 s): the active-low inputs on OR(reset, hold) and the
lane enables moved onto the reset each end with exit 1.

J0: the layout
--------------

The layout stage took under 25 s with the repair and final stages:

::

    ECO: 26 cells added, 0 moved or removed, 48 nets to route
    ECO: 906 lane nets as routed in the start
    ECO before: WC 53.1 29.5 BC 237.1 9.4 shift_WC 957.3 29.5 shift_BC 976.6 9.4, slew and capacitance violations 0
    ECO: every scene meets the margins (setup 0, hold 0) and no limit is broken, so the routed design is kept unchanged
    PASS 906 of 906 lane nets have the start's connections and wiring

The lane hold sits at (157, 63) um among the transport stages, and the new reset drivers beside the gates they feed.
The repair had nothing to do, and the confinement check read no change. The database is ``a6f1f8cc8a8f2d97``.

.. list-table:: Lanes beside release 1.2 (``make dcal_1100_eco1-lane-compare``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - ECO 4
     - Largest change
   * - Offsets at SS (ps)
     - -13.09 to -10.33
     - -13.09 to -10.33
     - 0.06
   * - Offsets at FF (ps)
     - -7.04 to -3.55
     - -7.04 to -3.55
     - 0.03
   * - Setup margin at FF, hold margin at SS (ps)
     - 1.08, 3.10
     - 1.08, 3.10
     - 0.03, 0.05
   * - Lane clock spread, SS and FF (ps)
     - 8.9, 4.8
     - 8.8, 4.8
     - 0.1
   * - core_clk skew and insertion delay at SS (ps)
     - 22.2, 244.7
     - 22.2, 244.7
     - 0.0

J1 and J2: the sign-offs
------------------------

J1 (``--record``) gave SIGNOFF PASS with 29 checks passed in 8 min 18 s and wrote the configuration's figures to
``runs/signoff.csv``. J2 under the release bars followed in 7 min 51 s (``runs/signoff_J2.txt``):

::

    SIGNOFF PASS dcal_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change to placement, pins, pin order, outline or clock tree apart from the lane hold's 4
new sinks, and the goals read 26 cells added, nothing removed, moved or resized, and 51 nets rerouted against the
bounds of 40 and 100. The worst setup slack is +0.952 ps at FF on the lane ports and the worst hold +3.107 ps at SS,
as in release 1.2. The worst register path at SS keeps +60.3 ps; the lane gates' enables lost 5 ps of their +601 ps,
because the forwarding hold gates now load the LANE_EN nets. The workload draws 73.67 mW (release 1.2: 73.7). The
mutant draws caught 28 of 30 and 19 of 20 control mutants. The survivors are 6 (the lane hold's count bit, the
derivative's 7, proved equal to the lane hold, whose file is the derivative's) and 29 (the register file's SAT read,
ECO 1's survivor) in the whole draw and 105 (the bridge's request condition) in the control draw, each answered in
*Mutant survivors (runs M1, M2, N1 and N2)*.

Our own checks of the layout passed after the sign-offs: the routed netlist proved equal to the patched RTL, the
Vt share (0.8% SLVT) and starting utilization (52.5%), the scan shift through all 16 chains, the power by unit, the
lane comparison above and its bad input, and the four-state reset run with the lane hold's state known from reset
(1,878 samples, 0 unknown).

What was not run: the lane hold's mutants and the clock-gate watch on the ECO's sources (its lane hold and lane
output files are the derivative's first ECO's, file for file, and the watch's gates are absent from release 1.1's
RTL apart from the lane gates); the LEF comparison with release 1.0's (the sign-off's frozen pins, pin order and
outline stand for it).

J3: the six-edge hold at 0.909 ns
---------------------------------

J3 is ``make dcal_1100_eco1-hold-delay-test`` on commit ``ca59509``, 2 threads, 64 s: ECO 4's sources with the lane
hold's count reset to 2, so that the transport stages are held for six core_clk edges instead of eight, and the
bench runs ``reset_hold`` and ``resets`` at 0.909 ns. Both failed, each first on a coarse word from before a
one-cycle core reset, and each showed the word in the trial with the COARSE_DELAY write handed over in the first
cycle after the reset:

::

    MISMATCH [reset_hold] cycle 7 at 23224.268 ns: C0 4078 in output cycle 7 after a core reset of 1 cycle, the idle word is 8080, from samples taken before the reset
    MISMATCH [resets] cycle 7 at 20042.768 ns: C0 8688 in output cycle 7 after a core reset of 1 cycle, the idle word is 8080, from samples taken before the reset

The test is one of ECO 4's own checks after its sign-off and a step of CI.

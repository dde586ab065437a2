ECO 3: runs H0 to H3
====================

ECO 3 (``dcal_lp_eco3``, on release 1.7's routed database) and the derivative's first ECO (``dcal_2to1_eco1``, on
release 1.5's) keep each lane's forwarding hold register on the enable that its clock gate latched, through a core
reset too (*ECO 3 plan: lane clocks held through a core reset*). H0 is the first proof of the edited netlists, H1 and
H2 the layout ECO and sign-off of each configuration, and H3 their rebuild on a clean clone. The final layouts, proofs and checks ran on 8 threads from the
sources of commit ``a9ffa44``, and the sign-offs on 14.

H0: the edited netlists' first proof
------------------------------------

The patch points took 9 s on each routed netlist. In both releases the D input of each lane's ``stopped`` register is
driven by an AND2x2 of the LANE_EN bit's QN and an active-low reset copy, and that gate drives nothing else. The edit
moved the four reset inputs and touched no lane net. The patched RTL's synthesis names the registers
``u_lane_c0.stopped$_DFF_P_`` and so on, where the routed netlists keep ``$_SDFF_PP0_``, and with those names the
checker gave no answer on either edited netlist (exit 2). By its diagnosis it found no relation between the
registers, and 2,000 registers of the reference stayed unknown in its runs.

The same netlist with the four names changed by hand proved equal in under a minute, as did the patched RTL's own
synthesis. So the equivalence script in ``tools/`` now renames such registers in its copy of the netlist, from a list
that ``scripts/register_names.py`` writes (it must find exactly the four), and the routed databases keep their names.
With the list both edited netlists proved equal in 15 s (exit 0, registers free, scan_en held at 0).

The first bad input for the proof gave lanes C0 and C1 each other's enable. Its difference needs an AHB write of
LANE_EN to show, and after 17 minutes the checker had not ended, so the run was stopped and the test changed to an
edit that moves each gate's lane-enable input onto the reset copy instead, which holds every lane clock low after a
reset. Both proofs refuse it in about a minute (not equal, exit 1, first at ``dac_ck[0]``).

H1 and H2: the layouts
----------------------

Each layout stage takes under 20 s. The first round held the lane nets of the ECO 2 plan, 482 in release 1.7 and
486 in release 1.5. H1 moved the four inputs on ``e1a4b8cc3d552551`` and routed 7 nets again, the four LANE_EN nets and
the three reset copies that the gates left (``net2119``, ``net2933``, ``net2960``), and the router moved nothing else.
In H2 all four gates take one reset copy, ``net2061``, so 5 nets were routed again on ``c74d1502313e31f2``, but the
router moved 20 more nets to make room. One of them was ``clknet_leaf_100__06043_``, the core_clk leaf that feeds
only the C0 and C1 lane gates, and another a scan link among C0's launch flops. Neither was on the list. Both lanes'
data and clocks then arrived later at SS, so the offsets stayed, but the lane clocks moved:

::

    SS      lane clock spread                13.7       14.7        1.0 ps
    Lane C0, dac_ck[0] falls at 323.3 ps (release 1.5: 322.2 ps)
    Lane C1, dac_ck[1] falls at 323.2 ps (release 1.5: 321.8 ps)

The lane clocks are part of the lane window, so the points script now also holds every other net on a pin of a lane
cell, apart from the reset's: the clock leaves into the lane gates, the scan links and the scan enables, 877 nets in
release 1.7 and 960 in release 1.5. In the second round H1 routed the same 7 nets, and H2 its 5 and one more signal
net (``_39122_``), with no held net moved:

::

    ECO: no cell added, moved, removed or resized, 5 nets to route
    ECO: 960 lane nets as routed in the start
    PASS 960 of 960 lane nets have the start's connections and wiring

As in ECO 2's run K1, the router's own last count read violations on the held nets (8,115 in H1 and 8,987 in H2),
where the special copy of a wire lies over the wire itself. The copies are gone from the written database. In both
the repair found every scene within its margins and changed nothing (``PASS: 0 changes, 0 of them to the start's
cells or nets``). The databases are ``4ea6bca5224bf85d`` (H1) and ``68bc42a0aac53dd4`` (H2).

.. list-table:: Lanes beside the release, largest change at SS or FF (``make dcal_lp_eco3-lane-compare``, the same for the derivative)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - H1 against 1.7
     - H2, first round, against 1.5
     - H2 against 1.5
   * - Offsets (ps)
     - 0.02
     - 0.03
     - 0.00
   * - Window margins (ps)
     - 0.03
     - 0.04
     - 0.01
   * - Lane clock spread (ps)
     - 0.1
     - 1.0
     - 0.0
   * - core_clk skew and insertion delay (ps)
     - 0.0
     - 0.0
     - 0.0

H1 and H2: the sign-offs
------------------------

In the first round the sign-off of ECO 3 under the release bars failed on the record alone, which had no row for
``dcal_lp_eco3`` yet. The command refuses ``--release`` and ``--record`` together (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). So each second-round layout had a run with
``--record`` and then one under the release bars (``runs/signoff_H1.txt`` and ``runs/signoff_H2.txt``):

::

    SIGNOFF PASS dcal_lp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The goals read 0 cells added, removed, moved or resized, and 7 and 6 nets rerouted against the bound of 40. Both
mutant draws caught 28 of 30 and 16 of 20 control mutants, against bars of 85% and 70%. The survivors are 7 and 30
(all) and 96, 99, 112 and 113 (control), each of a kind that *Mutant survivors (runs M1, M2, N1 and N2)* answers: the
lane hold's count bit, the register file's SAT read, two enable terms that change only when a clock runs, the
bridge's request condition, and a sum gate's enable held open. The worst slacks, power and IR drop equal the
releases' (setup +0.5 and +1.9 ps at FF on the lane ports, hold +3.4 and +2.1 ps at SS, 61.90 and 61.88 mW, 0.99%
and 1.05%).

H3: rebuild on a clean clone
----------------------------

A clean clone of commit ``8d04f65`` with an empty home folder and a build folder of its own made both ECOs with
``make dcal_lp_eco3`` and ``make dcal_2to1_eco1`` side by side on 8 threads each, from release 1.4's synthesis on, in
3 min 40 s, and then their views in 1 min 12 s. Every database came out at its hash: ``3350f4be44ced631`` (1.4),
``e1a4b8cc3d552551`` (1.7), ``c74d1502313e31f2`` (1.5), ``4ea6bca5224bf85d`` (H1) and ``68bc42a0aac53dd4`` (H2). Its
first attempt, on ``44274a7``, did not end: the derivative's make had taken the ECO's rule for the
derivative's routed GDS, which calls that same make, in place of the flow's final stage, and called itself without
end. In this build the derivative had been laid out before the rule existed, so the loop had not shown. The rule now
stands only outside the derivative's make (commit ``8d04f65``), and the rebuild above ran after that.

Bench run and lanes
-------------------

The new run ``reset_lane_clock`` holds lanes off in seven LANE_EN patterns and applies 98 core resets of 1 to 40
synchronized cycles, with ENABLE 0 and with traffic, and checks every dac_ck a quarter period after every core_clk
edge. On the released RTL (``make dcal_lp_eco3-lane-clock``, the same on the derivative) its first mismatch is the
fault:

::

    MISMATCH [reset_lane_clock] cycle -1 at 5714.750 ns: dac_ck[1] 1 while core_clk is high after edge R+0, R the first edge of a core reset of 1 cycle, LANE_EN 0101 before it, expected 0
    lane clocks through 98 core resets with lanes held, at 10987 rising and 10982 falling core_clk edges: 76198 dac_ck values, 336 differed (C0 84, C1 84, F0 84, F1 84)

On the patched RTL all 76,198 values are right and the run passes in 0.4 s. A variant that resets ``stopped`` to 1
fails it too, as a lane clock low while its lane runs. The released bench's own lane clock check expects LANE_EN's
reset value in the low phase right after a one-cycle reset, which is the released behaviour, so it would flag the
mended RTL if a lane were held across a reset. No run of the design file or the other extra runs holds a lane across a
reset, and the new run switches that check off while it runs. The released bench and its patches are locked, so the
check stays as it is.

Our own checks of both layouts passed after their sign-offs (``make signoff-dcal_lp_eco3-checks`` and the same for
the derivative, 5 min 40 s for both on 8 threads): the routed netlist proved equal to the patched RTL, the edit proof and its bad
input, the four-state reset check (every output and gate enable known), the Vt share (1.2% and 1.4% SLVT) and
starting utilization, the scan shift through all 16 chains, the power by unit, the lane comparison
and its bad input, and the bench run on both RTLs.

Release 1.8's run REL12 then rebuilt both with the other six and passed them again (*Release 1.8 (run REL12)*).

What was not run: the lane hold's mutants and the clock-gate watch on
the new sources (their RTL differs from the derivative's only in the four registers' reset, and the sign-off's own
mutant draw ran on it), DRC beyond the sign-off's sample of windows, and the LEF pin comparison with release 1.0's, for
which the sign-off's frozen pins, pin order and outline stand.

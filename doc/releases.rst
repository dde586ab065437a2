DCAL releases
=============

DCAL has nine configurations, each with a sign-off configuration of its own. A release adds or changes one of them,
and its release run, ``make release`` on a clean checkout placed beside the lock folder, rebuilds every configuration
from RTL to GDS and views and signs each off again. A routed database that keeps its hash through a release shows that
the release moved nothing of that layout.

Release 1.9: the 1100 grade with both lane mends
------------------------------------------------

Release 1.9 adds ``dcal_1100_eco1`` (ECO 4, on release 1.2's routed database), the 1100 grade with the lane hold and
the lane clock hold that release 1.8 gave the two 1.0 GHz slots. Release 1.2 kept both faults, and nothing replaced it
at 1.1 GHz. ECO 4 makes ECO 2's edit and ECO 3's in one step (*ECO 4 plan: both lane mends in the 1100 grade*): the
lane hold's 4 flops and 12 gates among the transport stages, one OR2 or AND2 for each of the 10 reset copies that
the transport stages read, and the reset input of each lane's forwarding hold gate moved onto its LANE_EN input. The
locked lane patches and bench patches of releases 1.5 and 1.8 apply to the grade's sources as they stand. 26 cells
were added and 51 nets routed again, with every net of a lane cell held as routed, and the repair left the design as
it was. The edited netlist proves equal to the patched RTL. The bench runs ``reset_hold`` and ``reset_lane_clock``
at 0.909 ns fail on release 1.2's RTL and pass on the patched one, and a lane hold of six edges fails ``reset_hold``
and ``resets`` at that period. Every lane offset and window margin stays within 0.06 ps of release 1.2's, the lane
clocks within 0.1 ps, and the worst setup and hold slacks are 1.2's (*ECO 4: runs J0 to J3*). Run J2 gave SIGNOFF
PASS under the release bars. ``make release`` on a clean checkout of commit ``26336b1`` is run REL13 (*Release 1.9
(run REL13)*, verdict lines in ``runs/signoff_REL13.txt``). On a new machine it rebuilt all nine layouts to their
hashes, gave SIGNOFF PASS for all nine under the release bars, with every own check and the survivors' proofs
passing, and ended with exit 0 after 2 h 0 min.

A new tape-out takes ``dcal_1100_eco1`` for the 1100 grade, ``dcal_lp_eco3`` in the 3:2 slot at 1.0 GHz and
``dcal_2to1_eco1`` in the 2:1 slot. Releases 1.0, 1.1, 1.2 and 1.4 keep both lane faults, and 1.5 and 1.7 the early
lane clock edge. Release 1.2 stays as released, with its database ``bd4c03f76946d39b``.

Release 1.8: lane clocks held through a core reset
--------------------------------------------------

Release 1.8 adds two configurations, ``dcal_lp_eco3`` (ECO 3, on release 1.7's routed database, for the 3:2 slot) and
``dcal_2to1_eco1`` (the derivative's first ECO, on release 1.5's, for the 2:1 slot). In every earlier release a lane
that CTRL.LANE_EN holds off gets a dac_ck rising edge together with core_clk at the first edge of a core reset, half a
cycle ahead of the other lanes, because the register that holds the forwarded clock took the reset while the lane's
clock gate still held the enable it had latched before. In both new configurations that register follows the enable
through the reset (*ECO 3 plan: lane clocks held through a core reset*), and the two carry the lane hold of DR24 as
well, so a new tape-out takes ``dcal_lp_eco3`` in the 3:2 slot and ``dcal_2to1_eco1`` in the 2:1 slot.

The change is in metal alone. In each lane the gate ahead of the register is an AND2 of the inverted LANE_EN bit and
an active-low reset copy, and its reset input moves onto its other input's net, so no cell is added, removed, moved
or resized and 7 nets (5 in release 1.5) are routed again, with the lane nets held as routed. The edited netlists
prove equal to the patched RTL, and the new bench run ``reset_lane_clock`` fails on the released RTL and passes on the
patched one. Runs H1 and H2 made the two layouts and their sign-offs under the release bars, and run H3 rebuilt both on a clean
clone to the same hashes (*ECO 3: runs H0 to H3*). Every lane offset and window margin stays within 0.03 ps of its release's, and the lane clocks and
the core_clk tree within 0.1 ps.

Releases 1.0, 1.1, 1.2 and 1.4 keep both faults, and releases 1.5 and 1.7 keep this one. ``dcal_lp_eco3`` replaces
releases 1.0, 1.1, 1.4 and 1.7 in the 3:2 slot and ``dcal_2to1_eco1`` release 1.5 in the 2:1 slot. Release 1.9
replaces the 1100 grade (release 1.2). ``make release`` on a clean checkout of commit ``63aa536`` is run REL12 (*Release 1.8 (run REL12)*,
verdict lines in ``runs/signoff_REL12.txt``). It rebuilt all eight layouts to their hashes, gave SIGNOFF PASS for all
eight under the release bars, with every own check and the survivors' proofs passing, and ended with exit 0 after
1 h 57 min.

Release 1.7: ECO 2
------------------

Release 1.7 brings the fix of DR24 to the 3:2 slot as a new configuration, ``dcal_lp_eco2``. After a synchronized core
reset of one to three cycles the lanes of releases 1.0 to 1.4 could send samples from before the reset (DR24, DR51),
and only the 2:1 derivative held them. The low-power revision (release 1.4, 61.9 mW) is the only 3:2 configuration
within the 64.4 mW bound, so ECO 2 adds the derivative's lane hold to its routed database by a functional ECO, as ECO 1
did on release 1.0's (*DCAL ECO 2 plan*). The ECO's RTL is release 1.4's with ``eco/2to1_rtl.patch``, which is the
derivative's RTL, and its bench is the derivative's, so ``reset_hold`` and ``resets`` check the lanes through short
resets, with coverage, mutants, the hold watch and the six-edge hold test. The plan's review gave DR53 (the lane nets
must not move) and DR54 (the reset inputs of the transport gates have either polarity).

The ECO traces the 88 transport flops' D cones in release 1.4's netlist: 84 gates take the core reset on an
active-high input and 4 (bits 7 and 15 of C0 and C1) on an active-low one, on 10 reset copies that all have other
loads. Each copy gets an OR2 (or, for the active-low inputs, an AND2 of the inverted reset and hold) that feeds the
moved inputs, and the lane hold's 4 flops and 12 gates stand among the transport stages on an ungated core_clk leaf,
linked into four of the shorter scan chains between core flops. The edited netlist is proved equal to the patched RTL
before anything is placed, and the same proof refuses an edit with the active-low inputs on OR(reset, hold). The
layout stage places the 26 cells with every cell of 1.4 locked, routes the touched nets with the 482 lane nets held as
special wiring, and fails if a lane net's wiring differs from 1.4's. The layout met every target at its first run (*ECO
2: runs K1 and C1*): 26 cells added and none removed, moved or resized, 60 nets rerouted, against bounds of 40, 0 and
90 written before the ECO first ran, and every lane offset and margin within 0.06 ps of release 1.4's.

A directed run at 1.0 ns (``make commit-run``) places CMD.CALIBRATE and CMD.CAPTURE writes at every distance from 8
cycles before the LMS commit's span to 4 after it, in it, and 16, 32 and 60 before it, on release 1.0's RTL and on
ECO 2's, with hclk drifting so that every distance modulo four is reached. Both answered ERROR before and in the span
and OKAY after it, and a register file that takes requests up to 30 cycles before the commit fails it from 16 cycles
before on.

``make release`` on a clean checkout of commit ``2eec7cb``, placed beside the lock folder, is run REL10 (*Release 1.7
(runs REL10 and REL11)* in the run records, verdict lines in ``runs/signoff_REL10.txt``). It rebuilt all six layouts,
the five released ones to their hashes and ECO 2's to K1's, and passed the sign-off for all but the low-power
revision, whose control mutant draw fell to 65% (13 of 20) because the command's analysis of mutant 102 ended at its
CPU limit. REL10 was stopped after 4 h 42 min, before ECO 2's own checks and the survivors' proofs.

After REL10, release 1.7 changed the following, with no design, layout or locked file changed:

- The run ``lms`` of the benches of ``dcal_lp``, ``dcal_2to1`` and ``dcal_lp_eco2`` ends with 24 carry-fold passes
  (``eco/lp_bench.patch``, which make applies to the three configurations' copies of the bench). Each leaves one
  tap's sum alone with a low-half carry to fold after the last product, so the sum clock gate must stay open for it.
  The reason: the three control draws stood at the bar, and two of their survivors, 92 and 100, were terms of that
  gate's enable that can change the lanes, which no run reached (*Mutant survivors (runs M1, M2, N1 and N2)*, section
  Control survivors of the low-power RTL). Both are caught in all three draws.
- The sign-off command's ``patience`` key was tried in the three configurations (run N1) and is not set: the proofs
  of the mutant check kept their CPU limits and decided nothing more.
- ECO 2's repair stage marks every instance and net of release 1.4's routed database not to be touched while its
  repair commands run, and fails if its change list names any of them (*ECO 2 plan: lane hold on the low-power revision*). The reason: until then only the
  frozen placement and the move and resize goals, judged after the fact, kept the repair off release 1.4's cells. The
  database is unchanged.
- ``make release`` runs the six sign-offs and their checks in three streams side by side after building the layouts
  one after another (``scripts/release.sh``). The reason: REL10 ran 4 h 42 min and did not finish, with 5.2 of 15
  cores busy on average. Every configuration's sign-off and checks now record a failure and go on, and
  ``make signoff-verdict`` judges them all at the end.

``make release`` on a clean checkout of commit ``e1dcdaf`` is run REL11 (*Release 1.7 (runs REL10 and REL11)*,
verdict lines in ``runs/signoff_REL11.txt``). It ran to its end in 3 h 7 min, nothing heavy beside it, rebuilt the six
layouts to the five released hashes and ECO 2's ``e1a4b8cc3d552551``, and the sign-off command printed::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The control draws of the low-power RTL gave 15, 16 and 16 of 20 (REL10: 13, 14 and 14), as in run N2. Our own checks
of all six configurations, ECO 2's among them, the directed run at the LMS commit and the survivors' proofs passed,
except that the revision's power by kind ran before ECO 1's sign-off had written the report it reads, so ``make
release`` ended with exit 2. That step passed when repeated after the run (REL11b), and the streams now hold it until
ECO 1's sign-off has ended; no release run has taken that order yet. CI passed its 29 steps in 17.9
minutes on 8 threads on an idle machine (run U1, a clean clone of ``c9464ce``), within its 20-minute aim.

Release 1.6
-----------

Release 1.6 changes no design and no layout, and the five routed databases rebuild to their released hashes. It makes
the testbench's check of a capture or calibration request that meets the LMS commit exact again. *DCAL interface*
(sections Capture and calibration, and Requests that meet) now gives the input cycle of an LMS commit and the cycle in
which the register file performs an access, and from these a span of one core_clk cycle around the commit in which
either answer is allowed, with ERROR before it and OKAY after it. The bench places every such request against the
commit from the hclk edge that hands it to the bridge, demands the answer of each side and lets the model follow the
answer given in the span (*DCAL testbench*, section Clock periods, item 12). At 1.0 and 0.909 ns it drives the ports
exactly as the released bench (``make bench-trace``). ``make ahb-errors-exact-test`` runs ``ahb_errors`` at 0.846 ns
on a copy of the RTL whose register file takes the request up to 30 cycles before the commit, and the bench fails
there, where the released check passed. Run B6 ran release 1.0's and ECO 1's benches at the 191 periods of the 5 ps
grid from 0.55 to 1.5 ns, and all 5,157 runs passed. A request fell after the span, and got OKAY, at 99 periods, and
in the span at none (*Testbench at any period*, run B6 in the run records).

The mutant survivors that stood as equivalent by reasoning are answered by proofs (run M1). The register file's
survivor (ECO 1's and the grade's 28, the revision's 29, the derivative's 30) and the bridge's (104, 111, 112) are
proved equal to the RTL at the ports of the bus, register and capture side in functional use, and each proof finds a
difference on a mutant that is not equal. The bridge's survivor differs in scan mode, where the bridge's own
assertion fails on the RTL as well. The derivative's 7 inverts bit 1 of the hold count on every edge and is proved
equal to the lane hold. It had been taken for a hold of six edges, which is not equal and shows at the coarse lanes
after a one-cycle core reset that meets a COARSE_DELAY write, so the derivative's bench now makes that case in
``reset_hold`` and ``resets`` (``make dcal_2to1-hold-delay-test``).

The README is short, and each release's detail is here. CI runs in four lanes side by side. Run I1 measured the
derivative's sample input paths beside release 1.4's without changing the layout (*2:1 derivative: run T1*, section
Input registers).

``make release`` on a clean checkout of commit ``8aca841``, placed beside the lock folder, ended with::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is run REL9 (*Release 1.6 (run REL9)* in the run records, verdict lines in ``runs/signoff_REL9.txt``). All five
databases kept their hashes (``76fd4072e01840c5``, ``add06f86e9cccd20``, ``bd4c03f76946d39b``, ``3350f4be44ced631``,
``c74d1502313e31f2``), every figure of the sign-off reports equals REL8's apart from the bench's simulation time and
the grade's control mutant draw (18 of 20, with 97 kept where REL8 set it aside), and our own checks passed on every
layout. **All five configurations stay signed off.** CI passed its 24 steps in 4.5 minutes on 15 threads on a clean
clone of ``ab57c04`` on an idle machine, and in 9.9 minutes on one of ``ab07279`` beside REL9.

Closed in release 1.6: the exact check of a request that meets the LMS commit with its bad input and run B6, the
survivors' proofs (M1, M2), the derivative's six-edge hold in its bench, run I1, the short README and CI in lanes.
What stays open: mutant 97 equal at the ports by reasoning only, the bridge's survivor not equal in scan mode, no
request seen in the span at any period, and the items of release 1.5 below.
Release 1.5: 2:1 derivative
---------------------------

Release 1.5 puts release 1.4's function into a slot of 2:1: 207.36 x 103.68 um with west and east still the short
edges, against release 1.0's 179.28 x 119.52 um. *DCAL 2:1 derivative plan* places the macros again from the data
flow: the capture row stands against the south edge from the west strip, beside the observation pins and under the LMS
engine, and the table row against the north edge east of it, so that the two 42 um rows never overlap in x and leave
no 15 um channel for the flow to squeeze through. The pins keep release 1.0's names, edges, layers and order, with new
positions. The plan's review gave DR49 to DR52. The derivative also fixes DR24: a counter that the core reset clears
holds the lanes' transport stages at the reset codes for the first eight edges, so that no sample from before a core
reset of any length leaves on the lanes (``eco/2to1_rtl.patch``, *DCAL interface*, section Resets). ``make
dcal_2to1-rtl-proof`` proves the derivative's RTL equal to release 1.4's with the hold released, and equal to release
1.4 with its transport stages held with the hold on. The derivative's bench is the locked testbench with its ECO patch
and ``eco/2to1_bench.patch``, whose run ``reset_hold`` fails on release 1.4's RTL and passes on the derivative's
(``make dcal_2to1-dr24``). All 15 runs of the locked bench pass, at a latency of 10 cycles and 4.0 samples per cycle,
the run ``resets`` now with every lane compared through its short resets. The layout met every target at its first run
with release 1.4's settings (*2:1 derivative: run T1* in the run records). ``make release`` on a clean checkout of
commit ``5af8176``, placed beside the lock folder, ended with::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_2to1: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is run REL8 (*Release 1.5 (run REL8)* in the run records, verdict lines in ``runs/signoff_REL8.txt``). The
derivative's routed database (``c74d1502313e31f2``) is that of run T1, the four released ones keep their hashes, and
our own checks passed on all five layouts. **The 2:1 derivative is signed off**, and releases 1.0, 1.1, 1.2 and 1.4
stay signed off.

.. list-table:: Targets of the 2:1 derivative and REL8's figures
   :header-rows: 1
   :widths: 36 22 26 16

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - Outline
     - 207.36 x 103.68 um, 2:1
     - 207.36 x 103.68 um (21,499 um2), LEF size and 337 pins
     - REL8, size and lef-pins
   * - Power in the sustained workload at TT
     - at most 64.4 mW
     - 61.88 mW (release 1.4: 61.89), standard cells 13.30 mW
     - REL8, power (estimate: macro power is assumed)
   * - core_clk and lane clocks
     - 1.0 ns
     - worst register setup +126.7 ps at SS (release 1.4: +101.3)
     - REL8, slack
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
     - REL8, bench
   * - Latency, input register to launch flop
     - at most 11 cycles, same in every run
     - 10 (lanes 2 and 3; 9 for lanes 0 and 1) in all 15 runs
     - REL8, bench
   * - Setup and hold, SS and FF, both modes, OCV, 30/8 ps uncertainty
     - 0 ps
     - +1.9 ps setup (lane port at FF), +2.1 ps hold (lane F0 port at SS)
     - REL8, slack
   * - Lane data-to-clock offset at the ports, SS and FF
     - ±35 ps
     - -14.2 to -11.0 ps (SS), -7.5 to -4.4 ps (FF)
     - REL8, clock report
   * - Lane-to-lane clock skew
     - 100 ps
     - 13.7 ps (SS), 8.5 ps (FF)
     - REL8, clock report
   * - core_clk skew and insertion delay at SS, through the gates
     - 80 ps, 350 ps
     - 27.5 ps, 247.9 ps
     - REL8, clock report
   * - SLVT share of cells
     - at most 35%
     - 1.4%
     - REL8, vt-util
   * - Starting utilization
     - 53%
     - 52.5%
     - REL8, vt-util
   * - Pin order along each edge
     - release 1.0's
     - equal
     - REL8, frozen
   * - Scan, 16 chains balanced to one flop
     - 16 chains
     - 353 or 354 flops, shift passes through all 16
     - REL8, scan-sim
   * - Signal and supply layers
     - M1 to M7, M8 and M9 supply
     - as limited
     - REL8, routing
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.88% and 1.05% (7.3 mV), at 61.9 mW
     - REL8, ir (estimate: macro power is assumed)

Closed in release 1.5: the plan and its review (DR49 to DR52), the DR24 fix with its proof, its bench run and its
mutants, the four-state reset run with the hold's state checked, the staggered floorplan with every target met at the
first layout, our own checks on its layout (clock report, lane paths, Vt share and utilization, scan shift, floorplan
check under the 2:1 settings, power by unit and kind beside release 1.4's, gate and hold watches and their mutants),
its views with the new LEF size and release 1.0's 337 pins, CI with the derivative's lock, design, bench, reset check,
DR24 run, proof, placement and early sign-off (24 steps in 19.6 minutes on 6 threads on a clean clone of ``5af8176``,
and in 24.3 minutes on 8 threads on one of ``0e68195``, over the 20-minute aim), and ``make signoff`` and ``make
release`` over all five configurations. ``signoff/pending`` is empty. What was not run or judged, and what stays
limited:

- The DRC deck: the sign-off's own sample takes 47 of the die's 231 windows. Run D4 took further samples of the
  derivative's layout (*D1: more windows of the DRC deck*, section D4, in the run records, and ``make
  dcal_2to1-drc-samples``): 30 samples in all, every one clean, took in 179 windows. The 52 that no sample drew lie
  over the two macro rows and at some corners of the die, and have not been checked.
- The run ``reset_hold`` is one of the configuration's extra runs, because the design file holds the sign-off's limit
  of twelve. The sign-off judges a release by the design file's runs alone, so at a release it counts the lane checks
  of the run ``resets`` through resets of one to three cycles, and ``reset_hold`` runs in ``make dcal_2to1-dr24`` and
  ``make dcal_2to1-gate-watch``.
- ENABLE is 0 after a core reset, so no port shows where the hold ends: a hold one edge short or long passes every
  port check. The hold watch (``tests/d21/dcal_hold_watch.sv``), bound into the design in our own bench build, catches
  them, and ``make dcal_2to1-mutants`` shows it catching 12 of 13 mutants of the fix. The hold moved onto the launch
  flops changes nothing that a port or the watch can see and is listed. The sign-off's whole draw keeps the counter's
  reset value with a bit inverted (7, a hold of six edges) and a register file read constant (30). Its control draw
  reaches its 70% bar by the design file's runs alone, with the same survivors as release 1.4: five terms of the LMS
  gates' enables (92, 96, 99, 100, 113) and the bridge's request condition (112).
- Release 1.4's record said that the gate watch caught all 16 mutants of the enables. The mutant script took the
  watch's summary lines for a failed run. Corrected, the watch catches 14 of them on release 1.4's sources and on the
  derivative's, and the other two (``tests/cases/lp_mutants_equivalent.txt``) are equivalent at the ports by reasoning
  only.
- Power, IR drop and every path through a macro rest on the macros' typical-only views and assumed power, and are
  estimates. The synchronizers' failure rate was not computed.

Release 1.4: low-power revision
-------------------------------

Release 1.4 puts six clock gates, through the clock-gate wrapper, on the register groups of release 1.1 that hold
their value between updates: the shadow and the active coefficient sets, the LMS engine's product pipeline and its
sums, the capture counters and the register file, 3,475 of the block's 5,653 flops. Each gate's enable is built from
its group's own load conditions, and its test enable is scan_en. The datapath, the lanes with their released gates,
the outline, the pins, the registers and the latency are those of release 1.1. *DCAL low-power revision plan* breaks
release 1.1's power down by unit and kind, counts each group's loads in the workload and gives the gates, with review
findings DR42 to DR48. The gated RTL is a patch on release 1.1's sources (``eco/lp_rtl.patch``), proved equal to
release 1.1's RTL with the gates read as load enables (``make dcal_lp-rtl-proof``). The locked testbench with its ECO
patch passes all 15 runs unchanged, at a latency of 10 cycles and 4.0 samples per cycle. The revision was synthesized
and laid out with release 1.0's flow settings unchanged (runs LP1 and LP2 in *Low-power revision: runs Q1 to Q3, LP1,
LP2 and W1*). ``make release`` on a clean checkout of commit ``9c80d55``, placed beside the lock folder, ended with::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is run REL7 (*Release 1.4 (run REL7)* in the run records, verdict lines in ``runs/signoff_REL7.txt``). The
revision's routed database (``3350f4be44ced631``) is that of run LP2, the three released ones keep their hashes, and
our own checks passed on all four layouts. **The low-power revision is signed off**, and releases 1.0, 1.1 and 1.2
stay signed off.

.. list-table:: Targets of the low-power revision and REL7's figures
   :header-rows: 1
   :widths: 36 22 26 16

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - Power in the sustained workload at TT
     - at most 64.4 mW
     - 61.89 mW (release 1.1: 67.27), standard cells 13.31 mW (18.69)
     - REL7, power (estimate: macro power is assumed)
   * - core_clk and lane clocks
     - 1.0 ns
     - worst register setup +101.3 ps at SS (LMS sums)
     - REL7, slack
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
     - REL7, bench
   * - Latency, input register to launch flop
     - at most 11 cycles, same in every run
     - 10 (lanes 2 and 3; 9 for lanes 0 and 1) in all 15 runs
     - REL7, bench
   * - Setup and hold, SS and FF, both modes, OCV, 30/8 ps uncertainty
     - 0 ps
     - +0.5 ps setup (lane F1 port at FF), +3.4 ps hold (lane F0 port at SS)
     - REL7, slack
   * - Lane data-to-clock offset at the ports, SS and FF
     - ±35 ps
     - -12.9 to -9.9 ps (SS), -6.8 to -3.1 ps (FF)
     - REL7, clock report
   * - Lane-to-lane clock skew
     - 100 ps
     - 5.9 ps (SS), 3.6 ps (FF)
     - REL7, clock report
   * - core_clk skew and insertion delay at SS, through the gates
     - 80 ps, 350 ps
     - 31.7 ps, 285.2 ps
     - REL7, clock report
   * - SLVT share of cells
     - at most 35%
     - 1.2%
     - REL7, vt-util
   * - Starting utilization
     - 53%
     - 52.6%
     - REL7, vt-util
   * - Outline and pins
     - release 1.0's
     - equal, LEF size and 337 pins included
     - REL7, frozen and lef-pins
   * - Scan, 16 chains balanced to one flop
     - 16 chains
     - 353 or 354 flops, shift passes through all 16
     - REL7, scan-sim
   * - Signal and supply layers
     - M1 to M7, M8 and M9 supply
     - as limited
     - REL7, routing
   * - Static IR drop, VDD and VSS
     - 2%
     - 0.99% (6.9 mV), at 61.9 mW
     - REL7, ir (estimate: macro power is assumed)

Closed in release 1.4: the power breakdown of release 1.1 by unit and kind and the groups' loads in the workload
(``make power-kinds``, ``make power-loads``), the plan and its review (DR42 to DR48), the gated RTL with its proof
against release 1.1's and the proof's failure on a gate without its reset load, the four-state reset run with no gate
enable unknown and its failure without the LMS gates' reset terms, the layout with every target met at the first run
and with release 1.0's outline, pins, floorplan, macro places and grid, the revision's own checks and views (its LEF
size and pins equal release 1.0's), CI with the revision's lock, design, bench, reset check, proof and early sign-off,
and ``make signoff`` and ``make release`` over all four configurations. ``signoff/pending`` is empty. What was not run
or judged, and what stays limited:

- The DRC deck: the sign-off's own sample takes 44 of the die's 216 windows. Run D3 took further samples of the
  revision's layout (*D1: more windows of the DRC deck*, section D3, in the run records, and ``make
  dcal_lp-drc-samples``): 30 samples in all, every one clean, took in 172 windows. The 44 that no sample drew lie over
  the macros, along the south edge and in the north-east corner, and have not been checked.
- Five mutants of the gate enables survive the sign-off's control draw (92, 96, 99, 100 and 112; the draw still
  reaches the 70% bar). They change only when a clock runs, and the sign-off bench may not reach inside the design, so
  the clock-gate watch (``tests/lp/dcal_gate_watch.sv``) runs outside the sign-off, in ``make dcal_lp-gate-watch``
  over all 15 runs, and ``make dcal_lp-mutants`` runs 16 mutants of the enables of these kinds with it. Release 1.4's
  record said all 16 were caught, but the mutant script took the watch's summary lines, which the simulator prints
  after ``BENCH PASS``, for a failed run. With the script corrected during release 1.5, 14 are caught, and
  ``input_held_booth_low`` and ``product_held_sum_low`` (terms dropped from the product gate's enable) pass every run
  with the watch. They are listed in ``tests/cases/lp_mutants_equivalent.txt`` as equivalent at the ports by reasoning
  only: a product group stopped in such a state holds values that no sum takes before the next read reloads them.
  Survivors 29 and 111 are the released RTL's 28 and 104, equivalent at the ports by reasoning only.
- The sign-off's static IR drop rests on the workload's average activity. A window of one LMS sweep, in which the LMS
  groups run every cycle, was analysed outside the release (run W1, ``make dcal_lp-pass-ir``): 69.4 mW and 1.03%
  against release 1.1's 71.2 mW and 1.05% in the same window.
- The proof of the gated RTL runs on its synthesized netlist, because the checker reads the gated side only as a
  netlist. The netlist's own proof against the gated RTL closes the step.
- Power, IR drop and every path through a macro rest on the macros' typical-only views and assumed power, and are
  estimates. The synchronizers' failure rate was not computed.

Release 1.3: the testbench at any core_clk period
-------------------------------------------------

Release 1.3 changes the testbench only. The RTL, the model, the layouts and every view of releases 1.0, 1.1 and 1.2
stay as released. Release 1.2's testbench held three assumptions of a 1.0 ns core_clk (an even core half period in
picoseconds, hclk as exactly four core cycles, a core reset counted in cycles against accesses timed in hclk cycles),
so seven of its twelve runs stopped at 0.909 ns. The bench now takes any core_clk period of whole picoseconds from
0.55 to 1.5 ns and simulates it exactly, and every run of releases 1.0 and 1.1 passes at every period of that range in
steps of 5 ps (run B5, ``make bench-periods``). *DCAL testbench* gives the details in its sections Clock alignment,
Clock periods and Checks, with review findings DR31 to DR40. DR41 is a gap of the interface that B5 found: ENABLE
taking effect in the cycle of the LMS engine's last write, which the interface now covers. At 1.0 ns every run of
releases 1.0 and 1.1 drives and sees the design's ports exactly as the released bench did, which ``make bench-trace``
checks against digests of the released bench's runs. ECO 1 and the grade gain three SAT runs (an access cut by
hresetn, a clear that meets a core reset, ENABLE edges while lanes saturate), which count for coverage and mutants
beside the twelve released runs. ``make release`` on a clean checkout of commit ``e639909``, placed beside the lock
folder, ended with::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is run REL6 (*Release 1.3 (runs REL5 and REL6)* in the run records, verdict lines in ``runs/signoff_REL6.txt``),
which repeated run REL5 of commit ``70b9ca1`` with the final testbench and gave the same verdicts and figures. The
three routed databases have their released content hashes (``76fd4072e01840c5``, ``add06f86e9cccd20`` and
``bd4c03f76946d39b``), and our own checks passed on all three. **The 1100 grade is signed off**, and releases 1.0 and
1.1 stay signed off.

.. list-table:: Targets of the 1100 grade and REL6's figures
   :header-rows: 1
   :widths: 36 22 26 16

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - core_clk and lane clocks
     - 0.909 ns
     - worst register setup +60.3 ps at SS (LMS)
     - REL6, slack
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
     - REL6, bench
   * - Latency, input register to launch flop
     - at most 11 cycles, same in every run
     - 10 (lanes 2 and 3; 9 for lanes 0 and 1) in all 12 runs
     - REL6, bench
   * - Setup and hold, SS and FF, both modes, OCV, 30/8 ps uncertainty
     - 0 ps
     - +1.0 ps setup (lane F1 port at FF), +3.1 ps hold (lane F0 port at SS)
     - REL6, slack
   * - Lane data-to-clock offset at the ports, SS and FF
     - ±35 ps
     - -13.1 to -10.3 ps (SS), -7.0 to -3.5 ps (FF)
     - REL6, clock report
   * - Lane-to-lane clock skew
     - 100 ps
     - 8.9 ps (SS), 4.8 ps (FF)
     - REL6, clock report
   * - core_clk skew and insertion delay at SS
     - 80 ps, 350 ps
     - 22.2 ps, 244.7 ps
     - REL6, clock report
   * - SLVT share of cells
     - at most 35%
     - 0.8%
     - REL6, vt-util
   * - Starting utilization
     - 53%
     - 52.4%
     - REL6, vt-util
   * - Outline and pins
     - release 1.0's
     - equal, LEF size and pins included
     - REL6, frozen and lef-pins
   * - Signal and supply layers
     - M1 to M7, M8 and M9 supply
     - as limited
     - REL6, routing
   * - Static IR drop, VDD and VSS
     - 2%
     - 1.17% (8.2 mV), at 73.7 mW
     - REL6, ir (estimate: macro power is assumed)

The grade's database is that of release 1.2, so every layout figure equals REL4's. Its power rose from 73.3 to 73.7 mW
because the workload that gives the activity is now simulated at 0.909 ns rather than 0.910 ns. Releases 1.0 and 1.1
keep the figures given below.

Closed in release 1.3: the plan of the period-free testbench and its review (DR31 to DR40), the testbench at every
period from 0.55 to 1.5 ns in steps of 5 ps (run B5) with the interface's rule that it found (DR41), the testbench at
0.909 ns with every released run, phase and drift, its refusal of an hclk edge on a core_clk edge, of a period of a
fraction of a picosecond and of a period below 0.55 ns (``make dcal_1100-bench-refuse``), the SAT cycle rule at 0.909
ns, the resets run's refused write at 0.909 ns, the port traces at 1.0 ns against the released bench (``make
bench-trace``, with its bad-input test), the three SAT runs with a bad input for each (``make eco1-sat-test``), the
grade's bench, coverage, mutants and gate-level runs, and CI with the grade's twelve runs. ``signoff/pending`` is
empty. What was not run or judged, and what stays limited:

- Run B5 tried the 5 ps grid only, outside the release run. At 99 of its 191 periods, none of them 0.909 or 1.0 ns,
  one request of ``ahb_errors`` meets the LMS commit and is checked only by the STATUS read behind it. At some periods
  a 4 ps drift reaches only 5 points of the core_clk cycle, and the bench then prints that rather than refusing it.
- The bench's copy of the core reset synchronizer takes the driven level, which reaches the pin up to 100 ps later,
  and runs one cycle ahead of the design at two core_clk edges of ``resets`` at 1.0 ns. No check is affected. It was
  left as released, because changing it would change that run's stimulus at 1.0 ns.
- Mutant 97 is set aside by the command's rule without proof, and survivors 28 and 104 are equivalent at the ports by
  reasoning only, as in release 1.2. Runs made while other simulations loaded the machine left 97 a survivor (run B2).
  At a release the command judges coverage and mutants on the twelve runs of the design file, so the SAT runs count
  only in the runs without release bars.
- The DRC deck, the synchronizers' failure rate and the estimates of power, IR drop and macro paths stand as in
  release 1.2 (below).

Release 1.2: speed grade 1100
-----------------------------

Release 1.2 is configuration ``dcal_1100``: the released RTL with ECO 1's patch, synthesized and laid out with
core_clk and the four lane clocks at 0.909 ns, on release 1.0's outline, pins, macro places, grid and lane forwarding
structure (*DCAL speed grade 1100 plan*). Every other target of the specification stays as it was. The constraints
take the period from the configuration, and releases 1.0 and 1.1 rebuild to their released databases. ``make release``
on a clean checkout of commit ``b3fecfb``, placed beside the lock folder, rebuilt all three configurations from RTL to
GDS and views and ended under the sign-off command's release bars with::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL dcal_1100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

This is run REL4 (*Release 1.2 (runs REL3 and REL4)* in the run records, verdict lines in ``runs/signoff_REL4.txt``),
which repeated run REL3 of commit ``2855169`` on the final code with the same verdicts and figures. The 1.0 and 1.1
databases have REL1's and REL2's content hashes, and the grade's is that of run G1. After REL4 only documents changed.

**At release 1.2 the grade was not signed off.** Every check of its layout, constraints and netlists passed, and so did
our own scripts on it, but the testbench of that release stopped in seven of its twelve runs at 0.909 ns on
assumptions of its own that held only at 1.0 ns (run B1 of the run records). The design was not at fault in any of
them. Those runs, their gate-level runs, coverage and mutants stood open in ``signoff/pending``, and four of the seven
passed at 0.909 ns with an hclk drift that that bench accepted, as our own evidence. Release 1.3 closed all of them
with the same database, and the grade is now signed off (above).

.. list-table:: Targets of the 1100 grade and REL4's figures
   :header-rows: 1
   :widths: 36 22 26 16

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - core_clk and lane clocks
     - 0.909 ns
     - worst register setup +60.3 ps at SS (LMS)
     - REL4, slack
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
     - REL4, bench
   * - Latency, input register to launch flop
     - at most 11 cycles, same in every run
     - 10 (lanes 2 and 3; 9 for lanes 0 and 1) in the 8 runs that reach the datapath; the other 4 stop before
       reset (see below)
     - REL4, bench
   * - Setup and hold, SS and FF, both modes, OCV, 30/8 ps uncertainty
     - 0 ps
     - +1.0 ps setup (lane F1 port at FF), +3.1 ps hold (lane F0 port at SS)
     - REL4, slack
   * - Lane data-to-clock offset at the ports, SS and FF
     - ±35 ps
     - -13.1 to -10.3 ps (SS), -7.0 to -3.5 ps (FF)
     - REL4, clock report
   * - Lane-to-lane clock skew
     - 100 ps
     - 8.9 ps (SS), 4.8 ps (FF)
     - REL4, clock report
   * - core_clk skew and insertion delay at SS
     - 80 ps, 350 ps
     - 22.2 ps, 244.7 ps
     - REL4, clock report
   * - SLVT share of cells
     - at most 35%
     - 0.8%
     - REL4, vt-util
   * - Starting utilization
     - 53%
     - 52.4%
     - REL4, vt-util
   * - Outline and pins
     - release 1.0's
     - equal, LEF size and pins included
     - REL4, frozen and lef-pins
   * - Signal and supply layers
     - M1 to M7, M8 and M9 supply
     - as limited
     - REL4, routing
   * - Static IR drop, VDD and VSS
     - 2%
     - 1.17% (8.2 mV), at 73.3 mW
     - REL4, ir (estimate: macro power is assumed)

The lane window margins are +1.6 ps of setup and +3.1 ps of hold at SS, and +1.0 and +14.1 ps at FF (release 1.1: +0.7
ps of setup at FF and +3.7 ps of hold at SS). The grade keeps the released lane cells and forwarding structure, and
those bound the margins, so they were not widened (*G0, B1, G1: speed grade 1100* in the run records).

Closed for the grade: its plan and review (DR25 to DR30), the period from the configuration in the constraints, its
synthesis and layout to GDS, its views with the check of the timing models, the equivalence proof of its routed
netlist, our own checks on its layout (clock report with both dac_ck edges, lane path report, Vt and utilization, scan
shift through all 16 chains, four-state reset check, LEF pins against release 1.0), the DRC deck on 97 of the 216
windows (D2), CI, and the integration notes and data sheet. Open at release 1.2, in ``signoff/pending``, and closed in
release 1.3: seven testbench runs at 0.909 ns, on RTL and on both netlists, and the coverage and mutant checks that
need every run to pass. What was not run or judged at release 1.2:

- The SAT cycle rule, and what the latency and scan_mode runs check after their SAT sweep, were not checked at 0.909
  ns. The resets run ran to its end with two mismatches, both from the one write that the bench expected refused.
  Coverage and mutants did not run at 0.909 ns. Release 1.3 checks all of these.
- About 119 windows of the grade's layout were not checked by the DRC deck.
- The synchronizers' failure rate was not computed, because the kit gives no settling constants (DR29).
- Power, IR drop and every path through a macro rest on the macros' typical-only views and assumed power, so they are
  estimates.

Release 1.1: ECO 1, saturation flags
-------------------------------------

Release 1.1 is release 1.0 with ECO 1, the saturation flags of register SAT at 0x0024 (*ECO 1 plan: residual
saturation flags*). The released RTL, scripts and routed database stay as they are: ``eco/rtl.patch`` and
``eco/bench.patch`` are applied to a copy of the sources, and ``flow/eco1.tcl`` adds 58 cells to the 1.0 routed
database, which ``make`` rebuilds byte for byte. Both are **signed off**. ``make release`` on a clean checkout of
commit ``c2691f7``, placed beside the lock folder, rebuilt release 1.0 (its database has REL1's content hash,
``76fd4072e01840c5``) and ECO 1 from RTL to GDS and views, and ended under the sign-off command's release bars with::

    SIGNOFF PASS dcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcal_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Our own scripts passed on both layouts. This is run REL2 (*Release 1.1 (run REL2)* in the run records, verdict lines
in ``runs/signoff_REL2.txt``), and the figures below are those of its ECO 1 layout.

.. list-table:: Targets of ECO 1 and REL2's figures
   :header-rows: 1
   :widths: 36 22 26 16

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
     - REL2, bench
   * - Latency, input register to launch flop
     - at most 11 cycles, same in every run
     - 10 (lanes 2 and 3; 9 for lanes 0 and 1) in all 12 runs
     - REL2, bench
   * - Setup and hold, SS and FF, both modes, OCV, 30/8 ps uncertainty
     - 0 ps
     - +0.7 ps setup (lane port at FF), +3.7 ps hold
     - REL2, slack
   * - Lane data-to-clock offset at the ports, SS and FF
     - ±35 ps
     - -12.3 to -10.0 ps (SS), -6.5 to -3.3 ps (FF)
     - REL2, clock report
   * - Lane-to-lane clock skew
     - 100 ps
     - 8.1 ps (SS), 3.9 ps (FF)
     - REL2, clock report
   * - core_clk skew and insertion delay at SS
     - 80 ps, 350 ps
     - 21 ps, 249 ps
     - REL2, clock report
   * - SLVT share of cells
     - at most 35%
     - 1.3%
     - REL2, vt-util
   * - Starting utilization
     - 53%
     - 52.3%
     - REL2, vt-util
   * - Signal and supply layers
     - M1 to M7, M8 and M9 supply
     - as limited
     - REL2, routing
   * - Static IR drop, VDD and VSS
     - 2%
     - 1.00% (7.0 mV), at 67.3 mW
     - REL2, ir (estimate: macro power is assumed)

.. list-table:: ECO 1 against its own targets (frozen against the 1.0 database)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target (plan)
     - REL2
   * - Cells added
     - at most 87
     - 58 (8 scan flops, 50 gates)
   * - Cells removed, moved, resized
     - 0
     - 0
   * - Nets rerouted
     - at most 189
     - 119

The lane offsets, the lane clock spread and the core_clk skew are those of release 1.0 to within 0.2 ps, and the
core_clk tree's insertion delay grew by 0.2 ps, from eight more sinks on three leaves.

Closed: RTL of every unit, bit-exact reference model, self-checking testbench (12 runs, with short core resets at
every step of the bridge's handshake and hclk at a phase and drift of its own in each run; coverage and mutation
checks pass), constraints of the func and shift modes, synthesis, floorplan, scan chains, layout to GDS with the lane
forwarding structure, the post-route ECO stage (``make eco``, which finds nothing to change on this layout), the
bump-fed power grid, the hand-off views (``make views``: GDS, LEF, netlist, SPEF, Liberty and block constraints for
each mode at SS and FF, the scan chain order, and a check of the timing models against flat timing), and the whole
sign-off, for release 1.0. For ECO 1: the plan and its review (DR18 to DR23), the RTL and testbench patches, the
layout ECO with its scan and clock hook-up, its own sign-off configuration with a frozen layout and targets, the
equivalence proof of its routed netlist against the patched RTL (``make eco1-equivalence``), its mutants (``make
eco1-mutants``), its views (``make eco1-views``) and our own checks on its layout (``make eco1-reports``).

No item of releases 1.0 and 1.1 is pending, and the release bars found nothing open in either configuration. What the
release did not run or judge, and what stays limited:

- Mutation: release 1.0's one survivor, 104, is equivalent under legal stimulus: the core side of the bridge reloading
  the write flag of a request changes nothing, because the AHB side holds the transfer fields for as long as the core
  side uses them. The bridge asserts that in every run. ECO 1's draw has a second survivor, 28, and our own list one,
  ``read_without_hit``. Both change only the response register of accesses that are refused or overwritten before
  their response, which no port shows because the front end takes the response data only with OKAY. No proof covers
  that: the equivalence check found no run that parts the designs, but no proof either. All three are listed, not
  removed.
- A core reset of one or two synchronized cycles lets the samples that are in the pipeline out on the lanes (DR24,
  found by the ECO's testbench, in release 1.0 as in 1.1). The interface now says so, and 1.1 does not change it.
- The lane window is met by 0.7 ps of setup at FF (lane F1) and 3.7 ps of hold at SS. The specification derives the
  window of every bit from the built layout (section Clocks in the layout, ``make lane-paths``). Layout changes that
  widen it to about 4 ps at worst (runs L3, L4a and L4b) were not taken, because other slacks or the core_clk skew
  came out slightly worse in each.
- The timing models cannot carry the clock path that a lane's data and its dac_ck share, so a window check on the
  models is 35 ps (SS) or 21 ps (FF) pessimistic. The window is signed off flat.
- DRC runs on the command's sample of 44 of the die's 216 windows. Three more samples of 1.0's layout took the deck
  over 162 different windows, all clean (run D1), so about 54 windows of 1.0 have not been checked, and the ECO's
  layout was checked on the command's sample alone.
- The command judged no planted fault (the project lists none), no antenna rule (the kit has none), no committed view
  and no lower level (DCAL is one flat block). Release 1.0 has no frozen database.
- Power, IR and every path through a macro rest on the macros' typical-only views and assumed power, so they are
  estimates. Flat timing across a hierarchy does not apply, because DCAL is one flat block.

Release 1.0: the frozen design
------------------------------

Release 1.0 is the design as frozen, and it is **signed off**. Release 1.1 was made from it. ``make release`` on a
clean checkout of commit ``2264979``, placed beside the lock folder so that the locked limits were compared, rebuilt
the design from RTL to GDS and views and ended **SIGNOFF PASS** under the sign-off command's release bars: 29 checks
passed, lock included, and frozen, antenna, rebuilt, levels and faults had nothing to judge, with the command's
reasons. Our own scripts passed on the same layout. This is run REL1 (*Release 1.0 (run REL1)* in the run records,
verdict lines in ``runs/signoff_REL1.txt``), and the figures below are its own. Its routed database is the same as
that of run F5, the last sign-off before the release. The RTL is frozen at commit ``0c16dc0``. The only later change
to ``rtl/`` is a pair of assertions in the bridge (commit ``a31a852``, for the mutation report), which synthesis
ignores, so the netlist is unchanged. The outline was frozen with the RTL in commit ``326f419``: a die of 179.28 x
119.52 um (21,428 um2, 3:2 with the short edges west and east) and a core of 174.96 x 115.20 um, which the
specification's limits hold as a goal.

.. list-table:: Targets of release 1.0 and REL1's figures
   :header-rows: 1
   :widths: 36 22 26 16

   * - Target (the specification's)
     - Limit
     - Measured
     - Source
   * - Throughput, sustained workload
     - 4.0 samples per cycle
     - 4.0
     - REL1, bench
   * - Latency, input register to launch flop
     - at most 11 cycles, same in every run
     - 10 (lanes 2 and 3; 9 for lanes 0 and 1) in all 12 runs
     - REL1, bench
   * - Setup and hold, SS and FF, both modes, OCV, 30/8 ps uncertainty
     - 0 ps
     - +0.7 ps setup (lane port at FF), +3.7 ps hold
     - REL1, slack
   * - Lane data-to-clock offset at the ports, SS and FF
     - ±35 ps
     - -12.3 to -10.0 ps (SS), -6.5 to -3.3 ps (FF)
     - REL1, clock report
   * - Lane-to-lane clock skew
     - 100 ps
     - 8.1 ps (SS), 3.9 ps (FF)
     - REL1, clock report
   * - core_clk skew and insertion delay at SS
     - 80 ps, 350 ps
     - 21 ps, 248 ps
     - REL1, clock report
   * - SLVT share of cells
     - at most 35%
     - 1.3%
     - REL1, vt-util
   * - Starting utilization
     - 53%
     - 52.3%
     - REL1, vt-util
   * - Signal and supply layers
     - M1 to M7, M8 and M9 supply
     - as limited
     - REL1, routing
   * - Static IR drop, VDD and VSS
     - 2%
     - 1.00% (7.0 mV), at 67.1 mW
     - REL1, ir (estimate: macro power is assumed)

The macros have typical-only timing views, so every figure on a path through them, and the power and IR figures, are
estimates. The table of runs in *Runs* lists every run, and *DCAL east interface data sheet* gives the DAC lanes'
figures.

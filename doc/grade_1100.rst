DCAL speed grade 1100 plan
==========================

The 1100 grade is DCAL with core_clk and the four forwarded lane clocks dac_ck0 to dac_ck3 at 1.1 GHz (0.909 ns)
instead of 1.0 GHz. It has the function of release 1.1, that is the released RTL with the RTL patch of ECO 1, and it
is synthesized and laid out afresh instead of being edited from the 1.0 database. Four samples per cycle then make
4.4 GS/s per channel. The grade is configuration ``dcal_1100`` and becomes release 1.2.

Every other target of *DCAL specification* stays as it is: 30 and 8 ps of setup and hold uncertainty, 5% OCV on the
cells and 10% on the typical-only SRAM macros, the ±35 ps lane window at SS and FF, lane clocks within 100 ps of each
other, 80 ps of core_clk skew and 350 ps of insertion delay, at most 35% SLVT, 53% starting utilization, signals on M1
to M7, 2% static IR drop, at most 11 cycles of latency and 4.0 samples per cycle. The outline and pins are those of
release 1.0. The west input delays (450 ps for the samples, 550 ps for the observation) and the AHB budgets (1.6 ns on
the 4 ns hclk) keep their absolute figures. The assumed macro power grows with the clock, to 4.4 mW per 256x64 macro
and 2.75 mW per 256x32 macro.

The figures come from two runs. REL2 is the sign-off of release 1.1 at 1.0 ns (run records, release 1.1). G1 is the
first layout of the grade at 0.909 ns with the released flow settings unchanged. Its whole sign-off passed every check
of the layout, the constraints and the netlists, and our own checks passed on it. Only the testbench's runs at
0.909 ns stayed open in release 1.2 (see Risks). The release runs REL3 to REL6 rebuilt G1's database byte
for byte.

Timing budget at 0.909 ns
-------------------------

We derive the stage budget as *DCAL specification*, section Timing budget, does, with the same terms and the shorter
period. None of the other terms depends on the period, because the flops, the tree and the uncertainty are the same.

=============================================================== ================ ================
Term (ps)                                                       Between regions  Inside a region
=============================================================== ================ ================
Period                                                          909              909
Clock to output at SS                                           -80              -80
Setup                                                           -25              -25
Setup uncertainty                                               -30              -30
Skew                                                            -80              -20
Clock OCV                                                       -30              -15
Left before the data path's derate                              664              739
Left for logic and wire after the 5% late derate                about 632        about 704
=============================================================== ================ ================

The period loses 91 ps, but a stage loses only 87 ps of logic and wire, because the late derate takes its 5% of a
smaller figure. The 720 ps between regions therefore becomes about 632 ps rather than 629 ps, and the 790 ps inside a
region becomes about 704 ps. Stage 1, which pays the macro's 55 ps setup, goes from about 690 to about 604 ps. Stage 2
is still the 240 ps read and a short wire in the channel. As built the clock terms are smaller than budgeted, since G1's
core_clk tree has 22.2 ps of skew and 244.7 ps of insertion delay at SS (REL2 21.3 and 248.5 ps).

Path classes
------------

The table gives the worst setup slack at SS in func mode, in ps, from the sign-off timing of the routed, extracted
layout. Each endpoint is counted once, in the class of its worst path. The expected figure is REL2's less the 91 ps of
period for every path that is bounded by one core_clk period, and REL2's as it is for the lane ports and the hclk paths.
Every class but the lane ports and the hclk paths is bounded by one core_clk period, either as a setup check at the
next edge or, for the crossings and the core reset, as a bound that the constraints take from the same variable as the
period, so each is checked against 909 ps in G1. Where G1 does better than expected, the flow's timing-driven
placement and repair worked on those paths at the shorter period. Paths into or out of a macro rest on the
typical-only views, so their figures are estimates.

============================ ======== ======== ======== ==============================================================
Class                        REL2     Expected G1       What the implementation does for it
============================ ======== ======== ======== ==============================================================
Table read (estimate)        +665.4   +574.4   +593.0   Nothing. The level register sits at the macro pins.
Table address (estimate)     +353.0   +262.0   +250.9   Nothing. Stage 1 has about 604 ps, and its worst path starts
                                                        at the quasi-static coarse delay setting.
Residual and coarse stage    +122.5   +31.5    +87.8    Stage 3 has about 632 ps. The flow gains 56 ps on the
                                                        expected figure, on the subtractor of ``res_s3``.
FIR                          +144.3   +53.3    +122.1   Stages 5 to 7 have about 704 ps each. The flow gains 69 ps.
Coefficient bank             +206.0   +115.0   +169.8   The flow gains 55 ps. Nothing else is needed.
Transport and launch flops   +449.4   +358.4   +476.1   Nothing. The worst path is the core reset to the launch flops.
Lane ports                   +1.3     +1.3     +1.6     Nothing, as the window does not depend on the period (see
                                                        below). At FF setup is +0.7 ps in REL2 and +1.0 ps in G1.
LMS engine                   +118.9   +27.9    +60.3    The smallest register margin, from ``product_taken`` to
                                                        ``tap_high`` as in REL2. The flow gains 32 ps.
Capture and register file    +113.6   +22.6    +113.8   The bridge request to ``rsp_rdata``, which the flow brings
                                                        back to REL2's slack.
West samples                 +284.4   +193.4   +199.4   Nothing. The port budget is 379 ps (see below).
West observation             +243.3   +152.3   +150.7   Nothing. The port budget is 279 ps.
Other macro pins (estimate)  +513.4   +422.4   +415.0   Nothing. Capture macros and the tables' write port.
Bridge, core_clk side        +227.2   +136.2   +285.1   The flow gains 149 ps.
hclk/core_clk crossings      +657.4   +566.4   +545.7   Nothing. The bound follows the period to 909 ps.
AHB ports on hclk            +2038.1  +2038.1  +2035.1  Nothing. hclk stays at 4 ns.
Scan links in func mode      +485.9   +394.9   +399.0   Nothing.
============================ ======== ======== ======== ==============================================================

No class fails in G1, and even the expected figures stay positive, with the register file at +22.6 ps and the LMS engine
at +27.9 ps the closest. The flow then gives 30 to 150 ps back on the logic classes, and the port, macro and crossing
paths come out within 21 ps of their expected figures, so the grade needs no change of RTL or pipeline. The smallest
margins of the block remain the lane ports, and then the LMS engine.

Hold does not depend on the period. At FF the worst hold of every class in G1 lies within 7 ps of REL2's, and the
smallest, 8.9 ps at the AHB write data inputs and on a scan link, is 0.4 ps above REL2's 8.5 ps.

Lane window and lane clocks
---------------------------

A lane's data and its dac_ck leave on the same core_clk edge at the lane gate, and the constraints check the data
against the dac_ck fall of that edge (multicycle 0 for setup and -1 for hold). The period therefore appears in neither
check. Both ends of the window in *DCAL specification*, section Clocks in the layout, hold only the delays behind the
lane gate, the uncertainties and the derate, so the margins depend on the lane cells and their wires. G1 built the same
lane cells as REL2 (SDFHx4, INVx2 and BUFx6f on the data, NOR2x1, three BUFx2 and BUFx6f on the clock), and the margins
moved by less than 1 ps.

================================================ ==================== ====================
Figure (ps)                                      REL2                 G1
================================================ ==================== ====================
Setup margin at FF, worst bit                    +0.7 (f1_data[26])   +1.0 (f1_data[0])
Hold margin at SS, worst bit                     +3.7 (f0_data[14])   +3.1 (f0_data[14])
Data-to-clock offsets at SS                      -12.3 to -10.0       -13.1 to -10.3
Data-to-clock offsets at FF                      -6.5 to -3.3         -7.0 to -3.5
Lane clock spread at SS, at FF                   8.1, 3.9             8.9, 4.8
================================================ ==================== ====================

What the period does change is the DAC's side. The DAC samples on the rising edge of dac_ck, half a cycle after the
data changed, so within the window it gets at least 454.5 - 35 = 419.5 ps of setup and of hold at DCAL's pins, where
it got 465 ps at 1.0 GHz (*DCAL integration notes*, section DAC lane interface). The rising edge comes from the
falling edge of core_clk and passes the tree and the lane cells with delays of its own. In G1 it lies 12.8 ps (C0, C1)
and 6.4 ps (F0, F1) later than the half period at SS, and about 4 ps later at FF, so dac_ck is high for 441.7 ps at
the shortest and the hold side of the eye shrinks by as much. Our clock report measures both edges, and the data sheet
gives the eye from them. Duty-cycle error of core_clk at its pin, the chip's routing and the DAC's own window come on
top. The 100 ps allowed between lane clocks is now 11% of a cycle instead of 10%.

A write of a lane enable must not cut a dac_ck pulse short. The lane clock gate's enable is timed against the next
rising edge (+601 ps at SS in G1), and the forwarding gate's hold input by the clock gating check against the half
period (+338 ps at placement in G1).

Power and IR drop
-----------------

Dynamic power scales with the clock and leakage does not. REL2 drew 67.3 mW at TT with the testbench's workload, of
which 1.1 mW was leakage, so the grade should draw about 1.1 + 1.1 x 66.2 = 73.9 mW. The macros scale with the rest:
the assumed figures go from 26.0 to 28.6 mW, and what their Liberty views state for reads and writes from 22.6 to
24.8 mW. At 0.7 V the current on each rail rises from 96 to about 106 mA. The drop grows with the current on the same
grid, so REL2's 7.0 mV (1.00%) becomes about 7.7 mV (1.10%), 6.3 mV inside the 14 mV limit. The whole sign-off of
G1 then measured 73.3 mW and a drop of 8.2 mV (1.17%). The drop is 0.5 mV above the scaled figure because the grade's
cells sit elsewhere under the same grid, and it leaves 5.8 mV to the limit. All of these figures are estimates,
because the macro power is assumed and the macros have typical-only views.

Scan, AHB and west inputs
-------------------------

scan_clk stays at 10 ns and hclk at 4 ns, so shift and the AHB side keep their budgets. In G1 shift setup has 957 ps
of slack at SS, the AHB ports have 2,035 ps (REL2 2,038 ps), and the scan shift simulation passed on all 16 chains of
353 and 354 flops. The hclk/core_clk crossings are bounded to one core_clk period, so their bound becomes 909 ps. The
bridge's synchronizers take two core_clk cycles, 1.82 ns, which still keeps the skew across a bus of the bridge below
the synchronizer delay. A synchronizer's first flop has one period less its clock to output and setup to settle, about
804 ps in place of 895 ps. The kit gives no settling constants for its flops, so no failure rate was computed at either
clock. The synchronizers are the released two-flop cells.

The west input delays keep their absolute figures, so the part of the period left inside the block shrinks by the
whole 91 ps. The terms are those of *DCAL specification*, section Timing budget:

=================================== ============ ============
Term (ps)                           Samples      Observation
=================================== ============ ============
Period                              909          909
Input delay                         -450         -550
Setup uncertainty                   -30          -30
Setup                               -25          -25
OCV                                 -25          -25
Left from pin to input register     379          279
=================================== ============ ============

The 470 and 370 ps of release 1.1 thus become 379 and 279 ps. The input registers stand within 20 um of their pins,
and G1 keeps 199.4 ps (samples) and 150.7 ps (observation) of slack at SS, within 6 ps of the expected figures.

What stays the same
-------------------

The outline (179.28 x 119.52 um), every pin with its edge, layer and position, the macro places and orientations, the
power grid with its bump feed, the clock structure and the 16 scan chains are those of release 1.0, and G1's routed DEF
has the same die, pins and macro places as REL2's. The registers and interface are those of release 1.1, and the coarse
delay still takes 36 to 44. The latency stays 9 cycles for lanes 0 and 1 and 10 cycles for lanes 2 and 3. In time that
is 8.18 and 9.09 ns at 1.1 GHz instead of 9 and 10 ns, and the 11-cycle limit is 10.0 ns. Software that aligns channels
in time must use the grade's figures, and every setting that counts cycles or samples (CAP_LAG, the coarse delay)
stands for 9% less time. ID reads as in release 1.1, so firmware must take the grade from the chip's clock
configuration (*DCAL integration notes*, Release 1.2).

Risks
-----

- The lane window margins (+1.0 ps setup at FF and +3.1 ps hold at SS in G1) do not depend on the period, but they
  move with every cell and wire behind the lane gates. Hold at SS lost 0.6 ps against REL2 with the same cells. The
  lane path report must be read on every layout of the grade.
- The LMS engine has the smallest register margin (+60.3 ps). Synthesis at 0.909 ns ends at -35.6 ps (TNS -1,050 ps,
  with its worst paths in the LMS accumulators) against -4.9 ps for ECO 1 at 1.0 ns, and the layout depends on the
  post-CTS repair to close it. Another netlist or placement can take much of the margin.
- Power, IR drop and every path through a macro are estimates, measured and scaled alike.
- The DAC gets 419.5 ps of setup and hold instead of 465 ps, which the chip must check against the DAC's own window.
- The released testbench stops in seven of its twelve runs at 0.909 ns on assumptions of its own that hold only at
  1.0 ns (hclk phases that suit a 500 ps half period, an SAT sweep that takes hclk as four core cycles, a reset
  length in cycles against accesses in hclk cycles). The design was not at fault in any of them, but those runs,
  coverage and mutants gave the grade nothing, so they stayed open in release 1.2. Release 1.3 made the testbench
  hold at any period, and the grade's twelve runs, coverage and mutants now run at 0.909 ns (runs B2, REL5 and REL6).

Implementation
--------------

G1 ran the released flow settings at 0.909 ns, and the grade's settings (``flow/config_1100.mk``) add nothing to them.
The flow closed timing with its own repair. The table compares its logs with those of REL2's builds at 1.0 ns, where the synthesis row is that
of the ECO 1 RTL and the layout rows are those of release 1.0, on which ECO 1 then added 58 cells:

========================================== ============================ ============================
Figure                                     1.0 ns (REL2)                G1
========================================== ============================ ============================
Synthesis cells, worst slack, TNS          44,134, -4.9 ps, -7.9 ps     44,476, -35.6 ps, -1,050 ps
Post-CTS repair, endpoints failing before  1, at -8.3 ps                3, at -1.4 ps
Post-CTS repair, cells resized             9,039 (4,905 up, 1,766 Vt)   9,815 (5,498 up, 1,733 Vt)
Post-CTS repair, worst slack after         +80.5 ps                     +54.8 ps
Hold buffers, after CTS and global route   920 and 583                  783 and 511
Post-route ECO                             nothing to change            nothing to change
Routed cells, SLVT share                   48,497, 1.3%                 48,645, 0.8%
Starting utilization                       52.3%                        52.4%
========================================== ============================ ============================

Synthesis at the shorter period uses 342 more cells, and its worst slack (ideal clocks, wires by fan-out) lies in the
LMS accumulators in both. The post-CTS repair removed 161 buffers and added 25 on top of its sizing. No stage needed a
setting of its own for the grade, so G1 became the grade's layout.

L1 to L3: wider lane window, not taken
======================================

Each run was built from commit ``c429e39`` (layout identical to F4 and F5) with the change in a separate work tree and
build folder, then judged by the lane path report at SS and FF and by ``signoff run signoff/dcal.toml --only
slack,clocks,electrical``.

The layout of runs F4 and F5 met the lane window with 1.2 ps of setup at SS and 0.8 ps at FF in lane F1
(0.7 ps by the sign-off command's own extraction). Taking the lane paths apart from the
lane gate (*DCAL specification*, section Clocks in the layout) showed three causes that the
layout can change:

- Both unshared paths are long, 74 to 78 ps of data and 85 to 88 ps of clock at SS, and
  each pays 5% of its length on each side. The port buffer alone is 20.7 ps of the data
  path, and an INVx6 can drive the 10 fF pin in 14.7 ps in place of the INVx2 and BUFx6f.
  The clock side can then lose one of its three BUFx2.
- At the forwarding gate the early analysis takes the sharp edge of the hold buffer and
  the late analysis the slow edge of the loaded lane clock (8.3 against 18.5 ps of slew
  at the gate's output in F1 at SS). The first delay buffer behind the gate turns that
  difference into 2 to 3 ps of window. A buffer ahead of the gate's clock input gives it
  an edge as sharp as the hold input's.
- The fine lane gates drive 29 flops and the coarse ones 17, so the coarse lanes launch
  their data about 2 ps sooner than the fine lanes, and one delay line cannot centre both.

Each step was first tried in a timing session on the routed database of the run before,
with the lane cells swapped or reconnected in place, and then built at route.

L1 drives each data pin from one INVx6 SLVT behind the launch flop, with no port buffer,
and forwards the clock through the NOR2x1, a BUFx2 and a BUFx8 (slower than a BUFx2 by
about 6 ps) to the BUFx6f port buffer. L2 moves the BUFx2 ahead of the forwarding gate,
between the lane gate and the gate's clock input. L3 gives the coarse lanes a BUFx10 in
place of the BUFx8, which is 2 ps faster itself and moves their dac_ck 1.1 ps earlier. The cells are settings of the lane outputs group
of the layout settings, and the structure is built before the clock tree, as in F4.

The lane margins at SS, as the lane path report gives them (setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - Run
     - C0
     - C1
     - F0
     - F1
     - Window, C0 / F1
   * - F4
     - 3.91 / 4.29
     - 3.16 / 4.98
     - 1.54 / 3.78
     - 1.17 / 3.78
     - 9.0 / 7.3
   * - L1
     - 5.56 / 4.29
     - 5.48 / 4.84
     - 3.48 / 3.46
     - 3.44 / 3.78
     - 11.9 / 10.0
   * - L2
     - 6.19 / 3.79
     - 6.32 / 4.08
     - 4.51 / 3.96
     - 4.25 / 4.19
     - 12.0 / 11.1
   * - L3
     - 4.63 / 4.96
     - 4.70 / 5.31
     - 4.19 / 4.14
     - 4.23 / 4.19
     - 11.6 / 11.1

And at FF:

.. list-table::
   :header-rows: 1

   * - Run
     - C0
     - C1
     - F0
     - F1
   * - F4
     - 2.95 / 14.74
     - 2.44 / 15.34
     - 1.11 / 14.69
     - 0.80 / 14.70
   * - L1
     - 4.83 / 14.49
     - 4.57 / 14.99
     - 3.18 / 14.23
     - 3.14 / 14.44
   * - L2
     - 6.05 / 13.20
     - 6.35 / 13.13
     - 4.70 / 13.29
     - 4.39 / 13.54
   * - L3
     - 5.51 / 13.59
     - 5.74 / 13.57
     - 4.25 / 13.52
     - 4.38 / 13.54

In L3 the offsets at SS are -12.6 to -10.6 ps in C0 and -12.8 to -10.1 ps in F1, in the
middle of windows of -17.5 to -6.0 and -17.0 to -5.9 ps. L2 had left the coarse lanes
1.2 ps towards hold, which L3 took back. The sign-off command's slack check agrees:

    F4  output_setup/func/FF  0.000731 ns, u_lane_f1.data_out[26]$_SDFF_PP0_/QN to f1_data[26]
    L3  output_setup/func/FF  0.004206 ns, u_lane_f0.data_out[27]$_SDFF_PP0_/QN to f0_data[27]
    F4  output_hold/func/SS   0.003728 ns, u_lane_f0.data_out[14]$_SDFF_PP0_/QN to f0_data[14]
    L3  output_hold/func/SS   0.004057 ns, u_lane_f0.data_out[14]$_SDFF_PP0_/QN to f0_data[14]

The rest of the design, from the sign-off command (slack, clocks, electrical) and the
flow's own reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - F4
     - L1
     - L2
     - L3
   * - Lane setup, worst, SS / TT / FF (ps)
     - 1.28 / 0.86 / 0.73
     - 3.52 / 3.46 / 3.09
     - 4.25 / 4.65 / 4.31
     - 4.24 / 4.61 / 4.21
   * - Lane hold, worst, SS / TT / FF (ps)
     - 3.73 / 10.99 / 14.66
     - 3.44 / 11.00 / 14.21
     - 3.82 / 10.28 / 13.07
     - 4.06 / 10.55 / 13.47
   * - Other setup, func, SS / TT / FF (ps)
     - 119.2 / 299.0 / 326.2
     - 147.7 / 303.2 / 329.7
     - 108.5 / 303.1 / 329.3
     - 158.9 / 304.8 / 331.0
   * - Other hold, func, SS / TT / FF (ps)
     - 26.5 / 15.5 / 8.5
     - 26.0 / 14.3 / 8.4
     - 24.0 / 14.3 / 8.0
     - 24.0 / 14.2 / 9.5
   * - Hold, shift, SS / TT / FF (ps)
     - 26.5 / 16.3 / 8.5
     - 26.0 / 14.3 / 9.6
     - 20.6 / 9.1 / 5.3
     - 24.0 / 14.2 / 8.0
   * - core_clk skew, SS / FF (ps)
     - 21.2 / 13.4
     - 23.1 / 15.0
     - 26.2 / 16.3
     - 24.4 / 16.5
   * - core_clk insertion delay, SS (ps)
     - 248.3
     - 245.3
     - 251.9
     - 248.3
   * - Lane clock spread, SS (ps)
     - 8.1
     - 7.7
     - 8.5
     - 7.2
   * - Global route overflow at the end, DRC
     - 0, 0
     - 1, 0
     - 0, 0
     - 0, 0
   * - Cells, standard-cell area (um2)
     - 48,497, 7,194.5
     -
     -
     - 48,380, 7,185.6

The sign-off checks slack, clocks and electrical passed in every run, port buffers
included (an inverter at a pin counts). The global route of L1 ended with one
overfull gcell edge on M6 at (72.4, 74.1) um, in the middle of the core, which the
router cleared.

L3 was not taken into the flow. The lane margins grew at all three corners, from 0.73 to 4.06 ps at worst, and the
offsets stayed centred, but four figures elsewhere came out worse than in F4: hold at SS (26.5 to 24.0 ps) and TT
(15.5 to 14.2 ps), shift hold at FF (8.5 to 8.0 ps) and the core_clk skew at SS (21.2 to 24.4 ps). A change to the
lane regions was to be kept only if nothing else got worse. The SS and TT hold paths start at lane launch flops and
end at the scan input of a FIR flop, and the FF path runs from scan_in[10] into the scan input of a launch flop of
C0. The tree builder put the lane gates on other leaves in L3, and the lane clocks reach the gates about 4 ps sooner
while the core_clk mean moved by 1.8 ps, so the launch flops clock earlier against the rest. L2 and L3 differ in two
delay cells of the coarse lanes, yet between them shift hold at FF moved by 2.7 ps and setup at SS by 50 ps, so
shifts of this size come with any change that rebuilds the tree. Building the lane cells after the tree, so that the
tree sees the same sinks as in F4, is the next thing to try.

Failed or not checked: the whole sign-off (DRC, LVS, IR, equivalence, gate simulation and the rest), the scan shift
simulation, the Vt check and the views were not run on L1 to L3, and the area and cell count of L1 and L2 were not
read. The SLVT count of L3 (663 of 48,380 cells) was read from the database. The timing-session estimates made ahead
of each build came within 0.4 ps of the built margins for L1 and L3 and within 1 ps for L2.

L4: the L3 cells swapped in after the clock tree, not taken
-----------------------------------------------------------

L4 builds the lane structure of F5 up to and through the clock tree, so that the tree builder sees the same design,
and only then swaps the lane cells into the structure of L3, with every other cell locked while the swapped cells are
legalized. L4a swapped them before the repair that follows the tree. Its repair then took another path from its first
pass, so L4b swapped them after that repair and its legalization, which left the whole tree step identical to F5's
apart from the swap (11.7 um2 of cells moved, 0.6 um at most). Both were built from commit ``c76dd38`` in a separate
work tree and judged like L1 to L3.

.. list-table::
   :header-rows: 1

   * - Figure
     - F5
     - L4a
     - L4b
   * - Lane setup, worst, SS / TT / FF (ps)
     - 1.28 / 0.86 / 0.73
     - 3.59 / 4.56 / 4.18
     - 3.89 / 4.51 / 4.21
   * - Lane hold, worst, SS / TT / FF (ps)
     - 3.73 / 10.99 / 14.66
     - 3.79 / 10.27 / 13.14
     - 3.81 / 10.29 / 13.15
   * - Other setup, func, SS / TT / FF (ps)
     - 119.2 / 299.1 / 326.2
     - 145.2 / 302.0 / 328.3
     - 111.7 / 300.1 / 326.9
   * - Other hold, func, SS / TT / FF (ps)
     - 26.5 / 15.5 / 8.5
     - 26.8 / 15.6 / 8.7
     - 26.6 / 15.5 / 8.3
   * - Hold, shift, SS / TT / FF (ps)
     - 26.5 / 16.3 / 8.5
     - 29.1 / 16.6 / 8.7
     - 29.3 / 16.0 / 8.3
   * - core_clk skew, SS / FF (ps)
     - 21.2 / 13.4
     - 19.5 / 14.0
     - 20.6 / 14.6
   * - core_clk insertion delay, SS / FF (ps)
     - 248.3 / 146.0
     - 245.4 / 145.2
     - 246.4 / 145.5
   * - Lane clock spread, SS / FF (ps)
     - 8.1 / 3.9
     - 6.5 / 3.1
     - 6.4 / 3.1
   * - Global route overflow at the end, DRC
     - 0, 0
     - 2 (one gcell edge), 0
     - 1 (one gcell edge), 0
   * - Cells, standard-cell area (um2), SLVT cells
     - 48,497, 7,194.5, 617
     - 48,339, 7,214.2, 699
     - 48,413, 7,186.3, 522

The lane margins grew at both corners in both builds, but neither meets the rule that nothing else gets worse. In
L4b setup at SS fell by 7.5 ps, hold at FF by 0.2 ps in both modes and shift hold at TT by 0.3 ps, and the core_clk
skew at FF rose by 1.2 ps. L4a raised the skew at FF by 0.6 ps, the cell area by 20 um2 and the SLVT count by 82. The
global route and its repair diverge from F5 as soon as the lane nets change, even with the tree identical, and that
moves other figures by tenths of a picosecond to a few picoseconds either way. C0 gains little in L4 (3.92 ps at SS
in L4b against 3.91), because the launch flop of c0_data[13] stays three rows from its pin when every other cell is
locked. The changes were not taken into the flow.

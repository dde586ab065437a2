DCAL east interface data sheet
==============================

DCAL drives four source-synchronous DAC lanes from its east edge, at 1.0 GHz in releases 1.0, 1.1, 1.4, 1.5, 1.7 and
1.8 and at 1.1 GHz in releases 1.2 and 1.9, the 1100 grade. Each lane's data leaves its launch flops
on the rising edge of core_clk at the lane's clock gate, and dac_ck is the inverse of that gated clock, so the DAC
takes the data on the rising edge of dac_ck, half a cycle after it changed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 14 56

   * - Lane
     - Data
     - Clock
     - Contents
   * - C0
     - c0_data[15:0]
     - dac_ck[0]
     - coarse codes of output phases 0 (bits 7:0) and 1 (bits 15:8), offset binary
   * - C1
     - c1_data[15:0]
     - dac_ck[1]
     - coarse codes of output phases 2 and 3
   * - F0
     - f0_data[27:0]
     - dac_ck[2]
     - fine words of phases 0 (bits 13:0) and 1 (bits 27:14), two's complement
   * - F1
     - f1_data[27:0]
     - dac_ck[3]
     - fine words of phases 2 and 3

Pins are on M4 and run north to south C0, C1, F0, F1, with each dac_ck in the middle of its lane (*DCAL integration
notes*, section Pins). Every data and clock pin is driven by a BUFx6f SLVT cell and is specified for a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Lane pins
   * - Core reset, and the pipeline's length after it
     - coarse lanes 0x80 (midscale), fine lanes 0. dac_ck runs. A reset enables every lane, and a lane that was
       disabled starts as in the next row. Releases before 1.8 instead raise its dac_ck with core_clk at the
       reset's first edge, half a cycle early (*DCAL interface*, section Resets).
   * - Lane disabled (CTRL.LANE_EN bit at 0)
     - dac_ck held low, data holds its last word. The first rising edge of dac_ck after the lane is enabled comes
       half a cycle after the first new launch.
   * - scan_mode at 1
     - every dac_ck held low. The launch flops are on the scan chains, so the data pins toggle during shift.

Two mends change the lane pins at a core reset. The lane hold keeps the idle codes on the lanes after a reset of any
length until the first new sample reaches them (releases 1.5, 1.7, 1.8 and 1.9). Without it a reset of one to three
synchronized cycles can let samples from before it out on the lanes (releases 1.0, 1.1, 1.2 and 1.4). The lane clock
hold gives a lane that was disabled its first dac_ck edge half a cycle after its first launch, as in the table
(releases 1.8 and 1.9). *DCAL interface*, section Resets, gives both cases and which configuration replaces each release in its
slot.

Timing at the pins
------------------

The offset is a data edge's arrival at its pin less the arrival of the dac_ck falling edge that comes from the same
core_clk edge, and the specification allows ±35 ps at SS and FF. The slacks are those of the sign-off timing of that
window, with 5% OCV, 30 ps setup and 8 ps hold uncertainty on every clock, the forwarded ones included, and credit for
the core_clk tree that data and dac_ck share. Arrivals count from the core_clk pin. The rising edge of dac_ck comes
from the falling edge of core_clk half a period later, and the tree and lane cells pass it with delays of their own,
so it lies a few picoseconds off the middle. A DAC that samples on that edge sees data settled for half a period less
the offset, plus that difference, before it, and held for half a period plus the offset, less that difference,
after it. The tables give both from the measured edges, at a 50% duty cycle of core_clk at its pin, before what the
package and board add between DCAL and the DAC.

Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~

The figures below come from the routed, extracted database of release 1.1 in the release run of 1.2 (run REL4 of the
run records, built from commit b3fecfb), made by ``make east-sheet`` from that run's clock reports and sign-off timing
of the ECO 1 layout. The database is that of release 1.1's own release run. Release 1.0 gives the same figures, apart from the dac_ck
fall of lanes C1 and F1 at SS, 0.1 ps earlier, and a dac_ck high time 0.1 ps shorter.

.. include:: east_figures.rst

Release 1.2, speed grade 1100
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs core_clk and the lanes at 0.909 ns with the same lane cells, so the window and the lane clocks behave
as before, and the DAC's half period is 454.5 ps. The figures come from the grade's layout in run REL4, made by ``make
dcal_1100-east-sheet``.

.. include:: east_figures_1100.rst

.. list-table:: The grade beside release 1.1, worst of the four lanes (run REL4)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1, at 1.0 GHz
     - 1.2, at 1.1 GHz
   * - Offsets at SS (ps)
     - -12.3 to -10.0
     - -13.1 to -10.3
   * - Offsets at FF (ps)
     - -6.5 to -3.3
     - -7.0 to -3.5
   * - Window margin, setup and hold at SS (ps)
     - +1.3, +3.7
     - +1.6, +3.1
   * - Window margin, setup and hold at FF (ps)
     - +0.7, +14.7
     - +1.0, +14.1
   * - Spread of the dac_ck falling edges, SS and FF (ps)
     - 8.1, 3.9
     - 8.9, 4.8
   * - Rising dac_ck edge after the half period, less the falling edge's latency, SS (ps)
     - 7.6 to 13.9
     - 6.4 to 12.8
   * - dac_ck high, shortest, SS and FF (ps)
     - 486.1, 494.8
     - 441.7, 450.4
   * - Data settled before the rising dac_ck edge, least, SS and FF (ps)
     - 517.8, 508.0
     - 471.3, 461.5
   * - Data held after the rising dac_ck edge, least, SS and FF (ps)
     - 473.8, 488.3
     - 429.4, 444.0

The window and the lane clocks move by less than 1 ps between the two, as the lane cells are the same. What the DAC
sees shrinks with the half period, by 45.5 ps on each side.

Release 1.4, low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision is laid out afresh at 1.0 GHz with release 1.1's lane cells, and its new clock gates sit in the core,
not on the lane branches, so the lanes behave as in release 1.1. The figures come from the revision's layout in the
release run REL7, made by ``make dcal_lp-east-sheet``.

.. include:: east_figures_lp.rst

.. list-table:: The revision beside release 1.1, worst of the four lanes (run REL7)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.4
   * - Offsets at SS (ps)
     - -12.3 to -10.0
     - -12.9 to -9.9
   * - Offsets at FF (ps)
     - -6.5 to -3.3
     - -6.8 to -3.1
   * - Window margin, setup and hold at SS (ps)
     - +1.3, +3.7
     - +1.2, +3.4
   * - Window margin, setup and hold at FF (ps)
     - +0.7, +14.7
     - +0.5, +14.3
   * - Spread of the dac_ck falling edges, SS and FF (ps)
     - 8.1, 3.9
     - 5.9, 3.6
   * - dac_ck high, shortest, SS and FF (ps)
     - 486.1, 494.8
     - 482.1, 495.4
   * - Data settled before the rising dac_ck edge, least, SS and FF (ps)
     - 517.8, 508.0
     - 525.4, 506.6
   * - Data held after the rising dac_ck edge, least, SS and FF (ps)
     - 473.8, 488.3
     - 469.9, 488.8

Every figure moves by less than 8 ps, and every offset stays within -13 to -3 ps of the ±35 ps window. The lane
clocks fall 21 to 29 ps later at SS than in release 1.1 (338.4 to 344.3 ps against 314.8 to 322.8 ps), with the
rest of the core_clk tree, which is now balanced against the gated branches.

The chip times the DACs with the functional timing models of the block (*DCAL integration notes*, section DAC lane
interface). The ±35 ps window is checked flat on the block, because a model cannot carry the shared clock path.

Release 1.5, 2:1 derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps release 1.4's lane cells and their structure, with each lane in its own quarter of a 103.68 um
east edge instead of a 119.52 um one. The figures come from the derivative's layout in the release run REL8, whose
database is run T1's, made by ``make dcal_2to1-east-sheet``.

.. include:: east_figures_2to1.rst

.. list-table:: The derivative beside release 1.4, worst of the four lanes
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4 (REL7)
     - 1.5 (REL8)
   * - Offsets at SS (ps)
     - -12.9 to -9.9
     - -14.2 to -11.0
   * - Offsets at FF (ps)
     - -6.8 to -3.1
     - -7.5 to -4.4
   * - Window margin, setup and hold at SS (ps)
     - +1.2, +3.4
     - +2.4, +2.1
   * - Window margin, setup and hold at FF (ps)
     - +0.5, +14.3
     - +1.9, +13.7
   * - Spread of the dac_ck falling edges, SS and FF (ps)
     - 5.9, 3.6
     - 13.7, 8.5
   * - dac_ck high, shortest, SS and FF (ps)
     - 482.1, 495.4
     - 486.0, 494.5
   * - Data settled before the rising dac_ck edge, least, SS and FF (ps)
     - 525.4, 506.6
     - 518.5, 508.8
   * - Data held after the rising dac_ck edge, least, SS and FF (ps)
     - 469.9, 488.8
     - 473.4, 487.6

The offsets move by at most 1.3 ps and stay within -15 to -4 ps of the ±35 ps window. The C0 and C1 lane clocks fall
12 to 14 ps later at SS than F0's and F1's, because their gates stand farther from the tree's root at the middle of the
north edge, so the spread of the lane clocks grows to 13.7 ps against the 100 ps limit. The lane clocks fall 16 to 34
ps earlier at SS than in release 1.4 (308.6 to 322.2 ps against 338.4 to 344.3 ps), with the rest of the shorter tree.


Releases 1.7, 1.8 and 1.9
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 (release 1.7) and ECO 3 (``dcal_lp_eco3``, release 1.8) keep release 1.4's lane cells and lane wiring, the
derivative's first ECO (``dcal_2to1_eco1``, release 1.8) keeps release 1.5's, and ECO 4 (``dcal_1100_eco1``, release
1.9) keeps release 1.2's. Their lane paths and clocks at SS and FF were compared with the release below in runs K1,
H1, H2 and J0 of the run records. Every offset and window margin moves by at most 0.06 ps and every lane clock by at
most 0.1 ps, so the tables of releases 1.4, 1.5 and 1.2 hold for them.

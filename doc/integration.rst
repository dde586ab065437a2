DCAL integration notes
======================

The ASIC carries two DCAL instances, one per RF output channel. Each is a hard block of 179.28 x 119.52 um with eight SRAM
macros inside. It takes four samples per cycle from its waveform core and the observation receiver's errors on the west
edge, and drives the coarse and fine DACs of its channel on the east edge. Both instances are the same block, built
once. What the block shows at its ports and registers is specified in *DCAL interface*, and the design behind it in
*DCAL specification*.

Measured figures come from the routed, extracted database of release 1.0 (run REL1 of the run records, whose layout
and figures equal those of run F5) and say so, apart from those of section Release 1.1 and the pin map, which come
from the release run of 1.1 (run REL2), and those of section Release 1.2, which come from the grade's own layout.
Release 1.3 changes only the testbench (section Release 1.3). Sections Release 1.4, Release 1.5, Release 1.7,
Release 1.8 and Release 1.9 give the figures of the low-power revision's and the 2:1 derivative's own layouts and of
the ECOs'.
Section Release 1.1 says how little 1.1 moves the others.
Every other figure here is a target or an estimate, and is marked as such. Figures that rest on the SRAM macros' typical-only views (every path through a macro, the power and the IR
drop) are estimates.

Pins
----

Sample data and control enter on the west edge, the DAC lanes leave on the east edge, clocks, reset and the scan
inputs are on the north edge and the scan outputs on the south edge. West and east pins are on M4, north and south
pins on M5. The table is generated from the routed DEF (``make pin-map``), and the LEF in the views carries every pin
shape.

.. include:: pins.rst

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Port
     - Source
     - Frequency
     - Notes
   * - core_clk
     - chip PLL
     - 1.0 GHz
     - Both instances should take it from the same PLL. The duty cycle sets where the DAC samples (see below).
   * - hclk
     - fabric
     - 250 MHz
     - Asynchronous to core_clk. No phase relation is needed.
   * - scan_clk
     - tester
     - 100 MHz
     - Used only in scan shift.
   * - dac_ck[3:0]
     - DCAL
     - 1.0 GHz
     - Outputs. Each is the lane's clock for its DAC and must be taken from this port, not from the PLL.

Inside the block the core_clk tree is held to 80 ps of skew and 350 ps of insertion delay at SS (targets). The chip
balances the two instances, the waveform core and the receiver against these arrivals, measured from the core_clk pin
to the register and macro clock pins (our clock report, one corner per session):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - core_clk tree
     - SS
     - FF
   * - Mean arrival at the 5,561 clock pins
     - 231.9 ps
     - 136.6 ps
   * - Earliest and latest arrival
     - 227.1 to 248.3 ps
     - 132.7 to 146.0 ps
   * - Skew
     - 21.2 ps
     - 13.4 ps

The latest pin at both corners is a macro's, so those two figures are estimates. The timing models carry the tree in
their arcs, so a chip that times with them needs no latency of its own for DCAL.

Resets and start-up
-------------------

core_rst_n resets the core domain and hresetn the AHB front end. Either may be applied alone, and the other domain keeps
working (*DCAL interface*, section Resets). The clocks must run during reset. core_rst_n has no minimum low time, and
an AHB access that meets a short core reset is either performed once or ends with ERROR.

A start-up goes as follows:

#. Run core_clk and hclk, and hold core_rst_n and hresetn low, hresetn for at least three hclk cycles.
#. Release core_rst_n. The core domain leaves reset on the second or third core_clk edge after the pin rises, and the
   next edge takes cycle 0 of frame 0.
#. Release hresetn on an hclk edge. A transfer in the first cycle after that is taken.
#. Wait three hclk edges after core_rst_n rose before the first access to a core register. Earlier accesses get ERROR.
#. Load the four level tables with ENABLE at 0. Reset does not clear them, and their contents after power-up are
   unknown.
#. Set COARSE_DELAY if the reset value (``36 + k0`` samples) does not suit the DACs, then set ENABLE.
#. Start calibration with CMD.CALIBRATE or CTRL.CAL_AUTO. The first capture waits for a whole enabled frame.

During reset, and after it until ENABLE is set and the pipeline has filled, the coarse lanes drive 0x80 (midscale) and
the fine lanes 0, so the channel output stays at midscale.

The frame counter starts when the core domain leaves reset, and frames decide when new coefficients go live and when a
capture starts. If both instances must leave reset on one core_clk edge, release core_rst_n synchronously to core_clk
from a core_clk flop, and time its path into each instance's reset synchronizer as a synchronous path. The block itself
bounds the wire from the pin to its synchronizer to one core_clk period, and the pin constraint is part of the timing
abstract. With an asynchronous release the two instances may leave reset one edge apart. The latency of each instance is
fixed in any case.

DAC lane interface
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 12 58

   * - Lane
     - Data
     - Clock
     - Carries
   * - C0
     - c0_data[15:0]
     - dac_ck[0]
     - coarse codes of output phases 0 and 1
   * - C1
     - c1_data[15:0]
     - dac_ck[1]
     - coarse codes of output phases 2 and 3
   * - F0
     - f0_data[27:0]
     - dac_ck[2]
     - fine words of output phases 0 and 1
   * - F1
     - f1_data[27:0]
     - dac_ck[3]
     - fine words of output phases 2 and 3

The bit order is given in *DCAL interface*, section Ports. The lanes leave on the east edge from north to south in the
order C0, C1, F0, F1, with each lane's clock in the middle of its group.

Each lane is source-synchronous. Its data changes on the core_clk edge at the launch flops, and dac_ck is the inverse of
that clock, so the DAC samples on the rising edge of dac_ck, half a cycle later, in the middle of the eye. The block
guarantees at its own pins, at SS and at FF:

- every data edge of a lane within ±35 ps of its dac_ck's nominal edge
- the four lane clocks within 100 ps of each other

At a 50% duty cycle the DAC thus sees at least 500 - 35 = 465 ps of setup and of hold at DCAL's pins. The rising
edge of dac_ck comes from the falling edge of core_clk, and at SS it reaches the pins 7.6 to 13.9 ps later than half a
period after the falling edge (run REL4), so the hold side is that much shorter. The *DCAL east interface data sheet*
gives the eye from the measured edges. Duty-cycle error of core_clk, the chip's routing from DCAL to the DACs and the
DAC's own window come off these figures, so the chip must route each lane's data and clock with matched delay. The block's timing assumes 10 fF on every lane pin and on every
dac_ck. A lane disabled through CTRL.LANE_EN holds its dac_ck low, as does scan_mode.

Measured, every data edge lies 10.0 to 12.3 ps ahead of its dac_ck edge at SS and 3.3 to 6.5 ps ahead at FF, and the
lane clocks lie within 8.1 ps of each other at SS and 3.9 ps at FF. The *DCAL east interface data sheet* gives the
figures by lane.

The functional timing models carry two arcs for every lane. ``core_clk -> c0_data[i]`` (and likewise for the other
lanes) is a rising-edge clock-to-output arc that includes the block's core_clk tree and the launch flop.
``core_clk -> dac_ck[n]`` is a negative-unate combinational arc, so the rising core_clk edge gives the falling dac_ck
edge. The chip times a DAC with a generated clock on the instance's dac_ck pin (``-source`` its core_clk pin,
``-divide_by 1 -invert -combinational``), or on the DAC's clock pin, and checks the DAC's own setup and hold against
the rising dac_ck edge, half a cycle after the launch. At SS, for example, with 5% derates and a BUFx4 driving core_clk,
the model puts the latest c0 data edge 327.3 ps after the core_clk edge at the pin and the falling dac_ck[0] edge 291.2
to 339.2 ps after it.

The ±35 ps window itself cannot be checked on the models. A lane's data and its dac_ck share the core_clk tree as far
as the lane's clock gate, and flat timing takes the derate on that shared path out of the check (34.5 ps at SS and
20.3 ps at FF). Two arcs of a model share nothing that the chip's timer can see, so a window check on the model
reports each lane about 35 ps (SS) or 21 ps (FF) worse than it is. The window is the block's own figure, met in flat
timing, and the pessimism does not matter in the DAC's half-cycle check.

AHB window
----------

Each instance is an AHB-Lite slave with a 64 KiB window. The fabric decodes hsel, and the block decodes haddr[15:0]
within its window. Only 32-bit transfers to word-aligned addresses are served, and everything else gets the two-cycle
ERROR response. An access crosses into core_clk and back, so hreadyout stays low for several hclk cycles, and a whole
coefficient set (28 words at ``TAPS = 6``) takes longer than one 512 ns frame to write. For that reason a set goes live
only after a commit. The block's timing assumes that the fabric's inputs are valid 1.6 ns after the hclk edge, and that
the fabric needs the outputs 1.6 ns before the next edge. The register map is in *DCAL interface*, section Register map.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Edge
     - Use
   * - scan_clk
     - north
     - Shift clock from the tester, 100 MHz.
   * - scan_mode
     - north
     - 1 in test. Selects scan_clk in front of both clock trees and holds every dac_ck low. Tie to 0 in functional
       use.
   * - scan_en
     - north
     - 1 during shift. Also the test enable of every clock gate. 0 in functional use.
   * - scan_in[15:0]
     - north
     - Serial inputs of the 16 chains.
   * - scan_out[15:0]
     - south
     - Serial outputs of the 16 chains.

Each instance has 16 chains, balanced to within one flop, so the two instances bring 32 chains to the chip's test
controller. Chain n runs from scan_in[n] to scan_out[n]. The chains as stitched hold 352 or 353 flops each (5,645
flops), so a load takes 353 scan_clk cycles, 3.5 us at 100 MHz. Every scan flop shifts its inverted output, so a chain
with an odd number of inversions on its way delivers the complement of what entered it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 36

   * - Chains
     - Flops
     - Lockup latches
     - Output
   * - 0, 1, 2
     - 352
     - one each
     - as shifted in
   * - 3, 4, 6 to 15
     - 353
     - none
     - inverted
   * - 5
     - 353
     - one
     - inverted

The lockup latches sit where a chain passes between the hclk tree and the core_clk tree. The views hold the order of every
chain (``dcal_scan_chains.txt``, chain, position from scan_in, kind and instance) and this table
(``dcal_scan_table.txt``), both traced in the routed netlist. The block is timed in two modes,
``func`` and ``shift``. In shift, scan_in and scan_out have 4 ns of input and output delay on the 10 ns scan_clk.
Capture cycles (scan_en at 0 with scan_clk running) have no timing mode of their own in the block.

Power
-----

VDD and VSS reach the block from the package's bump array over it. The block's own mesh is on M8 and M9, and its
signals use M1 to M7, so the chip should route no signal over the block. The IR analysis assumes this array, with
positions relative to the block's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Rail
     - Bump centres (um)
     - Count
   * - VDD
     - x = 10, 50, 90, 130, 170 and y = 10, 50, 90
     - 15
   * - VSS
     - x = 30, 70, 110, 150 and y = 30, 70, 110
     - 12

Each bump is a 16 um square pad, the pitch is 40 um in both directions, and the VSS array is offset from the VDD array
by half a pitch in x and in y. Each pad feeds the M9 straps of its rail that run under it (two straps, every 8 um).
A chip that places the array differently over an instance must have the IR run repeated with the real bump positions
(``make bumps`` writes the feed points from them).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Power at TT, 0.7 V, 1.0 GHz, testbench workload (run REL1)
     - One instance
     - Both instances
   * - Standard cells
     - 18.5 mW
     - 37.1 mW
   * - Eight macros (estimate)
     - 48.6 mW
     - 97.2 mW
   * - Total (estimate)
     - 67.1 mW
     - 134.2 mW
   * - Current on each rail (estimate)
     - 95.9 mA
     - 191.8 mA

The macro figure is the sum of what the fakeram Liberty views state (22.6 mW) and the specification's assumed figures
(4 mW for each 256x64 macro and 2.5 mW for each 256x32 macro, 26.0 mW), which the sign-off power check adds together,
so it is an estimate and likely high. On average a VDD bump carries 6.4 mA and a VSS bump 8.0 mA.

The static IR drop inside the block is held to 2% of the supply (14 mV at 0.7 V) on VDD and on VSS, from the bump pads
to the cells, and measures 1.0% (7.0 mV) on the worse rail (run REL1, an estimate like the power behind it). This is
the block's share only. The package and the chip's delivery to the bumps add their own drop, so the chip's budget
must take the block's 2% out of its total and hold the rest for the levels above.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the saturation flags (*DCAL ECO 1 plan*). For the chip it changes little:

- One register is new, SAT at 0x0024 (*DCAL interface*, Saturation flags). In release 1.0 that address answers with
  ERROR, which is how firmware tells the two apart, since ID is the same. No other register, port or timing of the
  datapath changes.
- The outline, the pins and their shapes are those of 1.0, and so are the LEF's size, pins and pin shapes. Its
  obstruction shapes on the routing layers follow the block's internal wiring, and about 1,100 of some 15,600 of
  them moved where the ECO routed its nets, so the chip's router must take the 1.1 LEF.
- The GDS, the netlist, both SPEF files, the four timing models and the four block constraint files are written
  again from the ECO's routed database (``make eco1-views``), and every one of them differs from 1.0. Eight more sinks on three leaves of
  the core_clk tree move the clock arrivals by about 0.1 ps, and most port figures of the models by at most 0.3 ps.
  The worst scan_out hold at SS moves from +50.0 to +42.4 ps although no delay on its path changed: the scan port
  budgets count from the register whose scan_clk arrival lies nearest the mean, the new sinks moved that mean by
  0.1 ps and with it the choice of register, and the new one shares a different length of clock path with each
  chain's last flop, so the clock reconvergence credit of the scan_out ports changed by -7.6 to +14.0 ps.
- The scan chains take the eight new flops, one each in chains 0, 1, 2, 4, 5, 6, 7 and 9. Chains 4, 5, 6, 7 and 9
  now hold 354 flops and the other eleven 353, and each chain that took a flop has one more inversion. The tester
  must load the 1.1 chain order (``dcal_scan_chains.txt``).

Hold at FF leaves a margin for flat timing at the chip, which can read a block's inside hold a few picoseconds worse
than the block alone does. In run REL2 the smallest hold slack at FF between two of the block's own registers is
+8.5 ps, on a scan link in the middle band (``u_coarse1.pending`` behind ``u_coarse2.pending``), and +12.2 ps on a
functional input (a table macro's write data from the bridge). At the lane ports it is +14.7 ps at FF (f0_data[14]),
and the block's worst is +3.7 ps at SS, on the lane ports. A chip that reads 4 to 6 ps worse inside the block keeps
positive hold at FF, but the lane ports at SS have less than that to give.

Release 1.2: speed grade 1100
-----------------------------

Release 1.2 is the 1100 grade: release 1.1's function with core_clk and the four lane clocks at 1.1 GHz (0.909 ns),
synthesized and laid out afresh (*DCAL speed grade 1100 plan*). It drops into the slot of releases 1.0 and 1.1, and
the chip team takes it where a channel runs at 4.4 GS/s. The figures below come from run G1 of the run records, whose
database the release runs REL3 and REL4 rebuilt byte for byte.

What changes for the chip:

- core_clk and the lane clocks run at 0.909 ns. The timing models and block constraints of each mode at SS and FF are
  written from the grade's own routed database (``make dcal_1100-views``, into ``build/dcal_1100/views``) and carry
  the 909 ps period, with the one-period bounds of the core reset, the hclk and core_clk crossings and scan_in at
  909 ps too. The chip must use the grade's views with the grade.
- The DAC gets half a period less the window, 454.5 - 35 = 419.5 ps of setup and of hold at DCAL's pins in place of
  465 ps. The rising edge of dac_ck comes from the falling edge of core_clk, and it reaches the pins 12.8 ps (C0, C1)
  and 6.4 ps (F0, F1) later than the falling edge's latency at SS, and about 4 ps later at FF, so the DAC's hold side
  is that much shorter. The *DCAL east interface data sheet* gives the eye from the measured edges.
- Power at TT with the testbench's workload is 73.3 mW (20.0 mW of standard cells and 53.3 mW of macros with their
  assumed 4.4 and 2.75 mW), 104.8 mA on each rail, about 210 mA for both instances. The static drop inside the block
  is 1.17% (8.2 mV) on the worse rail, with the same bump array. Both are estimates, as in release 1.0.
- Every setting that counts core_clk cycles or samples stands for 9% less time. The latency is 9 cycles for input
  lanes 0 and 1 and 10 for lanes 2 and 3, 8.18 and 9.09 ns. CAP_LAG (0 to 255 cycles) reaches 231.8 ns, and the
  coarse delay's range of 36 to 44 samples is 8.18 to 10.0 ns of sample time. A loop delay outside the block that is
  fixed in ns needs more cycles of CAP_LAG at 1.1 GHz (6.0 ns takes 6 cycles at 1.0 GHz and 7 at 1.1 GHz), so firmware
  must measure CAP_LAG on the grade rather than carry it over.
- ID reads as in release 1.1, so firmware that serves both grades must take the grade from the chip's clock
  configuration.
- The scan chains are stitched afresh: 16 chains of 353 or 354 flops, with their own order, lockup latches and
  inversions. The tester must load the grade's chain order (``dcal_scan_chains.txt`` of the grade's views).

What stays as in release 1.1: the outline (179.28 x 119.52 um), every pin with its edge, layer and shape, and so the
LEF's size and pins (``make dcal_1100-lef-pins`` compares them with release 1.0's), the macro places, the power grid and
bump feed, the registers and their behaviour, the latency in cycles, hclk at 250 MHz, scan_clk at 100 MHz, and the
west and AHB port budgets as absolute figures (450 and 550 ps of input delay, 1.6 ns on hclk). The LEF's obstructions
follow the grade's own wiring.

Hold at FF, for flat timing at the chip:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Worst hold slack at FF (ps)
     - Release 1.1 (REL2)
     - Grade (G1)
   * - Between two of the block's registers, scan link
     - +8.5
     - +8.9 (``u_coef_bank.shadow_tap``)
   * - Between two of the block's registers, functional
     - +12.2
     - +13.4 (``u_coarse0.x_s1`` to ``x_s2``)
   * - Lane ports
     - +14.7
     - +14.1 (f0_data[14])
   * - West inputs, AHB and observation
     - +9.2 (haddr[8]), +12.4 (obs_data[27])
     - +8.9 (hwdata[16]), +9.5 (obs_data[44])

The block's worst hold is +3.1 ps at SS on the lane ports (f0_data[14]), against +3.7 ps in release 1.1, and its worst
setup is +1.0 ps at FF on the lane ports (f1_data[0]), against +0.7 ps.

Release 1.3
-----------

Release 1.3 changes the testbench only, so the block, its views and every figure above stay as in releases 1.0, 1.1
and 1.2. The release runs (REL5, and REL6 with the final testbench) rebuilt the three routed databases with their
released content hashes. One figure of the grade moves: its power with the testbench's workload is 73.7 mW, against
73.3 mW in release 1.2, because the workload that gives the activity is now simulated at 0.909 ns rather than 0.910
ns. The static drop stays 1.17%.

The testbench takes any core_clk period of whole picoseconds from 0.55 to 1.5 ns (``+period_ns``), with hclk at
4.0 ns plus a drift of at most 36 ps and scan_clk at 10 ns, and simulates it exactly. The sign-off of releases 1.0 and
1.1 runs it at 1.0 ns and that of the 1100 grade at 0.909 ns. Every run passes at every period of that range in steps
of 5 ps (``make bench-periods``). A chip team that runs our testbench at another period should take an hclk phase of
an odd number of picoseconds and a drift that is a multiple of 4 ps, which keep hclk off every core_clk edge. The bench
refuses other settings with ``BENCH FAIL``. It prints how many points of the core_clk cycle the drift reaches, and at
some periods a 4 ps drift reaches only 5, so a team that wants the synchronizers to meet many alignments there adds a
run with another multiple of 4 ps.

Release 1.4: low-power revision
-------------------------------

Release 1.4 is release 1.1's function with six clock gates on the register groups that hold between updates,
synthesized and laid out afresh at 1.0 GHz (*DCAL low-power revision plan*). It drops into the slot of releases 1.0
and 1.1 and replaces release 1.1 where power counts. The figures below come from run LP2 of the run records, whose
database the release run REL7 rebuilt.

What changes for the chip:

- Power at TT with the testbench's workload is 61.9 mW against release 1.1's 67.3 mW: 13.3 mW of standard cells
  (18.7 mW in 1.1) and the same 48.6 mW of macros with their assumed figures. That is 88.4 mA on each rail, about
  177 mA for both instances. The static drop inside the block is 0.99% (6.9 mV) on the worse rail, with the same bump
  array. Both are estimates, as in release 1.0. During an LMS sweep the two LMS groups run every cycle, and the block
  draws 69.4 mW (release 1.1: 71.2 mW in the same window) with a static drop of 1.03%, so the current steps by about
  7.5 mW at the start and end of each sweep, which a chip's dynamic supply analysis should see (run W1).
- The core_clk tree now has six clock gates (the kit's integrated clock gate cell with a test enable) in the
  coefficient bank, the LMS engine, the capture unit and the register file, each close to its group. The tree is
  balanced through them. At the register and macro clock pins the mean arrival is 264.2 ps at SS and 155.1 ps at FF
  (release 1.1: 231.9 and 136.6 ps), with 31.7 and 19.8 ps of skew, so the chip must balance the two instances, the
  waveform core and the receiver against the later arrival. The timing models carry it in their arcs.
- The timing models, block constraints, SPEF, netlist, GDS and LEF are written from the revision's own routed database
  (``make dcal_lp-views``, into ``build/dcal_lp/views``), and the chip must take these with release 1.4. The LEF's
  obstructions follow the new wiring.
- The scan chains are stitched afresh: 16 chains of 353 or 354 flops with their own order, lockup latch and
  inversions. The tester must load release 1.4's chain order. scan_en opens every clock gate, so shift works as
  before. In capture (scan_mode 1, scan_en 0) a gated group is clocked only when its enable is on, which test
  generation must model with the gate cells of the netlist.
- ID reads as in release 1.1, so firmware tells release 1.4 from 1.1 only by the chip's configuration. Nothing it can
  do tells them apart, since every register behaves as in 1.1.

What stays as in release 1.1: the outline (179.28 x 119.52 um), every pin with its edge, layer and shape, and so the
LEF's size and pins (``make dcal_lp-lef-pins`` compares them with release 1.0's), the macro places, the power grid and
bump feed, every register and its behaviour, the latency of 9 or 10 cycles by input lane, the throughput, the port
budgets and the lane window. The lanes' launch flops, gates and forwarding cells are built as in release 1.1.

Hold at FF, for flat timing at the chip:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Worst hold slack at FF (ps)
     - Release 1.1 (REL2)
     - Release 1.4 (LP2)
   * - Between two of the block's registers, scan link
     - +8.5
     - +7.6 (``u_capture.obs_in`` to ``u_lms.part_sum``)
   * - Between two of the block's registers, functional
     - +12.2 (into a table macro's write data)
     - +4.7 (into a capture macro's write data), +13.6 between flops
   * - Lane ports
     - +14.7
     - +14.3 (f0_data[13])
   * - West inputs, AHB and observation
     - +9.2 (haddr[8]), +12.4 (obs_data[27])
     - +10.0 (hwdata[29]), +27.3 (obs_data[42])

The +4.7 ps into a capture macro's write data rests on the macro's typical-only view and is an estimate. A chip that
reads the block's inside hold 4 to 6 ps worse in flat timing should take that pin from the block alone. The block's
worst hold is +3.4 ps at SS on the lane ports (f0_data[13]), and its worst setup +0.5 ps at FF on the lane ports
(f1_data[1]).

Release 1.5: 2:1 derivative
---------------------------

Release 1.5 is release 1.4's function with the lane hold of DR24, laid out afresh at 1.0 GHz in a slot of 2:1
(*DCAL 2:1 derivative plan*). It is the block for chips that give it 207.36 x 103.68 um instead of 179.28 x 119.52
um. The figures below come from run T1 of the run records, whose database the release run REL8 rebuilt.

What changes for the chip:

- The outline is 207.36 x 103.68 um (21,499 um2), west and east still the short edges. The LEF has the new size, and
  the chip's floorplan must give the block that slot.
- Every pin keeps its name, edge and layer (M4 on west and east, M5 on north and south) and its place in the order
  along its edge, but the positions are new. The 206 west pins spread over the whole edge at 0.461 um, samples in
  the north (y 72 to 102 um), AHB in the middle and the observation inputs in the south (y 3 to 25 um). Each lane
  sits in its own quarter of the east edge at 0.48 um. The table below gives every position. The channels to the
  waveform core, the receiver and the DACs must be routed to these.
- After a core reset the lanes drive 0x80 and 0 until the first sample taken after the reset reaches them, whatever
  the reset's length (*DCAL interface*, section Resets). In releases 1.0 to 1.4 a reset of one to three cycles let
  samples from before it out on the lanes, so a chip that filtered them no longer needs to.
- The core_clk arrival at the register and macro clock pins is 231.2 ps on average at SS and 135.9 ps at FF, with
  27.5 and 19.5 ps of skew, 33 ps earlier than release 1.4's at SS. The lane clocks fall 12 to 14 ps later on C0 and
  C1 than on F0 and F1 at SS (spread 13.7 ps). The timing models carry both.
- The sample input pins load the waveform core's drivers with 6.7 to 20.7 fF in the timing models (15.1 fF on the
  mean), against 0.7 to 1.5 fF in release 1.4, because the input registers stand about 100 um east of the pins and
  each pin's own net crosses that distance. The input paths still keep +314.5 ps of setup at SS and +9.1 ps of hold
  at FF (run I1, on REL8's databases). The chip's drivers must be sized for that load.
- The views (GDS, LEF, Liberty, block constraints, SPEF, netlist) are written from the derivative's own routed database
  (``make dcal_2to1-views``, into ``build/dcal_2to1/views``). The scan chains are stitched afresh: 16 chains of 353
  or 354 flops with their own order, four flops more than release 1.4 for the hold's counter.
- The static drop is 1.05% on VSS and 0.88% on VDD with the same bump array (16 um bumps every 40 um), of which this
  die holds 15 VDD and 10 VSS bumps. The worst VSS drop is in the north band, which is farthest from a VSS bump row.
  These are estimates, as in every release.

What stays as in release 1.4: the pin names, edges, layers and order, every register and its behaviour (ID reads the
same), the latency of 9 or 10 cycles by input lane, the throughput, the port budgets, the lane window and the lane
cells, the clock gates, and the power, 61.9 mW in the workload at TT (estimate).

Hold at FF, for flat timing at the chip:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Worst hold slack at FF (ps)
     - Release 1.4 (LP2)
     - Release 1.5 (T1)
   * - Between two of the block's registers
     - +4.7 (into a capture macro's write data)
     - +9.0 (a sample copy's scan input), +11.6 into a table macro's write data
   * - Lane ports
     - +14.3 (f0_data[13])
     - +13.7 (f0_data[14])
   * - West inputs, samples and observation
     - +10.0 (hwdata[29]), +27.3 (obs_data[42])
     - +10.1 (smp_data[63]), +17.4 (obs_data[46])

The block's worst hold is +2.1 ps at SS on the lane ports (f0_data[15]), and its worst setup +1.9 ps at FF on the lane
ports.

Pins of release 1.5:

.. include:: pins_2to1.rst

Release 1.7: ECO 2
------------------

Release 1.7 is release 1.4 with the lane hold of DR24, added to its routed database by a functional ECO (*DCAL ECO 2
plan*). It replaces release 1.4 in the 3:2 slot wherever samples from before a short core reset must not reach the
DACs. The figures below come from run K1 of the run records, whose database the release run REL10 rebuilt.

What changes for the chip:

- After a core reset the lanes drive 0x80 and 0 until the first sample taken after the reset reaches them, whatever
  the reset's length, as in the 2:1 derivative (*DCAL interface*, section Resets). A chip that filtered the lanes
  after short resets of release 1.4 no longer needs to.
- The GDS, netlist, both SPEF files, the four timing models and the four block constraint files are written again
  from the ECO's routed database (``make dcal_lp_eco2-views``), and the chip must take them with release 1.7. The
  LEF keeps release 1.0's size and its 337 pins with their shapes (``make dcal_lp_eco2-lef-pins``), but 748 of
  release 1.4's 15,440 obstruction rectangles moved or went where the ECO routed its nets, and 609 are new.
- Four flops join the scan chains, one each in chains 4, 7, 9 and 10, so nine chains now hold 354 flops and seven
  353, and each of the four has one more inversion. The tester must load release 1.7's chain order (``dcal_scan_chains.txt``).
- The four new flops are sinks on one leaf of the core_clk tree. Clock arrivals, skew and the lane offsets move by at
  most 0.1 ps.

What stays as in release 1.4: the outline, every pin, the macro places, the power grid and bump feed, every register
and its behaviour (ID reads the same), the latency of 9 or 10 cycles by input lane, the throughput, the port budgets,
the lane window with its cells and wiring, the clock gates and the power, 61.9 mW in the workload at TT (estimate).
The block's worst hold is +3.4 ps at SS on the lane ports and its worst setup +0.5 ps at FF on the lane ports, as in
release 1.4.

Release 1.8: lane clocks held through a core reset
--------------------------------------------------

Release 1.8 is two configurations, ``dcal_lp_eco3`` on release 1.7's routed database for the 3:2 slot and
``dcal_2to1_eco1`` on release 1.5's for the 2:1 slot (*ECO 3 plan: lane clocks held through a core reset*). Each is its
release with one change in metal, and a new tape-out takes one of these two. The figures below come from runs H1 and
H2 of the run records.

What changes for the chip:

- A lane that CTRL.LANE_EN holds off when a core reset comes no longer gets a dac_ck rising edge at the reset's first
  edge. Its first rising edge comes half a cycle after its first launch, as after a LANE_EN write (*DCAL interface*,
  section Resets). A chip that held a DAC's clock input off around core resets for this reason no longer needs to.
- The GDS, netlist, both SPEF files, the four timing models and the four block constraint files are written again
  from each ECO's routed database (``make dcal_lp_eco3-views``, ``make dcal_2to1_eco1-views``), and the chip must take
  them with release 1.8. Pins, outline and pin order are those of the release (the sign-off's frozen check), and so
  are the scan chains, since no flop was added.

What stays as in the release below it: every cell and its place, the clock tree, the power grid, every register and
its behaviour apart from the lane clocks at a core reset, the latency, the port budgets, and the lane window with its
cells and wiring, whose offsets and margins move by at most 0.03 ps and whose clocks by at most 0.1 ps. The worst
setup and hold slacks and the power in the workload are the release's.

Release 1.9: the 1100 grade with both lane mends
------------------------------------------------

Release 1.9 is ``dcal_1100_eco1``, release 1.2 with the lane hold and the lane clock hold added to its routed
database by one ECO (*ECO 4 plan: both lane mends in the 1100 grade*). It replaces release 1.2 for a new tape-out at
1.1 GHz. The figures below come from runs J0 to J2 of the run records.

What changes for the chip:

- After a core reset the lanes drive 0x80 and 0 until the first sample taken after the reset reaches them, whatever
  the reset's length, and a lane that CTRL.LANE_EN holds off when a core reset comes gets no dac_ck edge at the
  reset's first edge (*DCAL interface*, section Resets), as in release 1.8.
- The GDS, netlist, both SPEF files, the four timing models and the four block constraint files are written again
  from the ECO's routed database (``make dcal_1100_eco1-views``), and the chip must take them with release 1.9. Pins,
  outline and pin order are release 1.2's (the sign-off's frozen check).
- Four flops join the scan chains, one each in chains 7 to 10, so those chains now hold 354 flops like chains 11 to
  15, and each of the four has one inversion fewer. The tester must load release 1.9's chain order
  (``dcal_scan_chains.txt``).
- The four new flops are sinks on one leaf of the core_clk tree. Clock arrivals, skew and the lane offsets move by at
  most 0.1 ps.

What stays as in release 1.2: the outline, every pin, every cell of 1.2 and its place, the power grid and bump feed,
every register and its behaviour (ID reads the same), the latency of 9 or 10 cycles by input lane, the throughput,
the port budgets, the lane window with its cells and wiring, and the power, 73.7 mW in the workload at TT
(estimate). The block's worst hold is +3.1 ps at SS on the lane ports and its worst setup +1.0 ps at FF on the lane
ports, as in release 1.2.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/dcal/views`` for release 1.0, into
``build/dcal_eco1/views`` for release 1.1, into ``build/dcal_1100/views`` for release 1.2, into
``build/dcal_lp/views`` for release 1.4, into ``build/dcal_2to1/views`` for release 1.5, into
``build/dcal_lp_eco2/views`` for release 1.7, into ``build/dcal_lp_eco3/views`` and ``build/dcal_2to1_eco1/views``
for release 1.8, and into ``build/dcal_1100_eco1/views`` for release 1.9. They read with nothing outside
that folder apart from the ASAP7 cell libraries and the two SRAM libraries of the platform.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content and use
   * - ``dcal.gds``
     - the merged layout, cells and macros included, for the chip's GDS merge and DRC
   * - ``dcal.lef``
     - abstract with the outline, pins by edge and blockages on M1 to M9, for the chip's floorplan and routing
   * - ``dcal.v``
     - the final netlist with the scan chains stitched, for chip-level simulation, flat timing and ATPG
   * - ``dcal_wc.spef``, ``dcal_bc.spef``
     - parasitics extracted from the routed layout, with the netlist for flat timing. ASAP7 has one set of extraction
       rules, so both come from the same rules, one file for each corner as every other view
   * - ``dcal_func_wc.lib``, ``dcal_func_bc.lib``
     - timing model of the functional mode at SS and FF, one cell ``dcal``, for chip timing
   * - ``dcal_shift_wc.lib``, ``dcal_shift_bc.lib``
     - timing model of scan shift at SS and FF (scan_clk, scan_in and scan_out only)
   * - ``dcal_func_wc.sdc`` and the three others
     - block constraints of each mode at each corner, see below
   * - ``abstract_check.txt``
     - the timing models checked against flat timing of the routed design, see below
   * - ``dcal_scan_chains.txt``, ``dcal_scan_table.txt``
     - the order of every scan chain and the table of chains, for the tester

The *DCAL east interface data sheet* is the one-page data sheet of the DAC lanes.

Each timing model is written in a session of its own, with one corner and one mode loaded, from the routed database
and the corner's SPEF. The ports' driving cell is left out when a model is written, so the chip's own driver on
core_clk and hclk adds its delay once. The setup and hold arcs of the inputs already hold the block's 5% derates, and
the clock-to-output and dac_ck arcs are nominal and take the chip's derates. Path exceptions are not part of a
model, so the chip must apply the block constraints, or its own equivalent, for the cuts on scan_in and scan_out in
the functional mode and for the hclk and core_clk crossings.

``dcal_MODE_CORNER.sdc`` holds what sign-off applies to the block in that mode at that corner: clocks, the four
forwarded lane clocks, case analysis, uncertainty, derates, port drivers and loads, port budgets, the lane output
constraints and every exception with its reason. They are written from the routed database by
``flow/block_sdc.tcl``, and say so in their first lines. In the project's own constraints a port budget counts from
the mean arrival of its clock at the block's registers. In the block constraints that arrival is added in, so every
budget counts from the clock port and the figures differ between corners. For example, the 450 ps of the sample
inputs become ``-max 693.4`` at SS and ``-max 593.4`` at FF. An output budget also includes the clock path that its
launching register shares with the reference register, so outputs of one bus can carry two or three figures. On the
netlist and SPEF the block constraints time the block flat as sign-off does, and with a model in a one-cell wrapper
they give the boundary timing that the chip sees. Read them after the ASAP7 and SRAM libraries, because the port
drivers and the SRAM derates name cells of those libraries.

``make views`` also checks the models (``scripts/abstract_check.tcl``). For each mode and corner it takes the worst
setup and hold slack of each port group three times: flat on the routed database with the project's constraints,
flat with the block constraints, and on the model in a one-cell wrapper with the block constraints. It fails when a
step cannot run, when a group has no timed path in a view, when the block constraints differ from the project's by
more than 2 ps, or when a functional model lacks an arc from core_clk to a lane data pin or a dac_ck pin. In run REL1
the block constraints agree with the project's within 0.1 ps everywhere, and the models agree with flat timing within
0.7 ps for the sample, observation, AHB and scan groups. The four lane groups differ by 20 to 36 ps, all of it the
common clock path credit that a model cannot carry (see DAC lane interface):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Group
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - smp
     - 283.5 / 283.5
     - 53.3 / 53.3
     - 388.5 / 388.6
     - 17.8 / 17.7
   * - obs
     - 243.7 / 243.0
     - 43.0 / 43.4
     - 326.2 / 325.8
     - 13.0 / 13.3
   * - AHB inputs
     - 2033.3 / 2033.4
     - 27.3 / 27.3
     - 2191.2 / 2191.2
     - 9.7 / 9.7
   * - AHB outputs
     - 2167.9 / 2167.8
     - 94.2 / 94.3
     - 2273.1 / 2272.9
     - 45.3 / 45.2
   * - c0
     - 3.9 / -31.1
     - 4.3 / -30.3
     - 3.0 / -17.5
     - 14.7 / -5.7
   * - c1
     - 3.2 / -31.8
     - 5.0 / -29.7
     - 2.4 / -18.1
     - 15.3 / -5.1
   * - f0
     - 1.5 / -34.0
     - 3.8 / -31.4
     - 1.1 / -19.7
     - 14.7 / -6.1
   * - f1
     - 1.2 / -34.4
     - 3.8 / -31.5
     - 0.8 / -20.1
     - 14.7 / -6.2
   * - scan_in (shift)
     - 5781.4 / 5780.8
     - 43.1 / 43.1
     - 5868.3 / 5867.8
     - 16.8 / 17.0
   * - scan_out (shift)
     - 5630.3 / 5629.7
     - 50.0 / 49.7
     - 5798.8 / 5798.5
     - 22.3 / 22.3

Each cell is the worst slack in ps, flat and then on the model. ``make checks-test`` shows the check failing on
``tests/cases/dcal_lane_arcs_missing.lib``, a model without the arcs of lane C0.

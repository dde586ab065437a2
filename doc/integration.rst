DCAL integration notes
======================

The ASIC carries two DCAL instances, one per RF output channel. Each is a hard block of 179.28 x 119.52 um with eight SRAM
macros inside. It takes four samples per cycle from its waveform core and the observation receiver's errors on the west
edge, and drives the coarse and fine DACs of its channel on the east edge. Both instances are the same block, built
once. What the block shows at its ports and registers is specified in *DCAL interface*, and the design behind it in
*DCAL specification*.

Measured figures come from the routed, extracted database of the signed-off layout (run F4 of the run records) and
say so. Every other figure here is a target or an estimate, and is marked as such.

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

Inside the block the core_clk tree is held to 80 ps of skew and 350 ps of insertion delay at SS (targets). Measured,
the insertion delay is 248 ps at SS and 146 ps at FF, and the skew 21 ps and 13 ps. The chip needs the insertion delay to
balance core_clk against the waveform core and the receiver, and the timing views carry it.

Resets and start-up
-------------------

core_rst_n resets the core domain and hresetn the AHB front end. Either may be applied alone, and the other domain keeps
working (*DCAL interface*, section Resets). The clocks must run during reset.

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

At a 50% duty cycle the DAC thus sees at least 500 - 35 = 465 ps of setup and of hold at DCAL's pins. Duty-cycle error
of core_clk, the chip's routing from DCAL to the DACs and the DAC's own window come off that figure, so the chip must
route each lane's data and clock with matched delay. The block's timing assumes 10 fF on every lane pin and on every
dac_ck. A lane disabled through CTRL.LANE_EN holds its dac_ck low, as does scan_mode.

Measured, every data edge lies 10.0 to 12.3 ps ahead of its dac_ck edge at SS and 3.3 to 6.5 ps ahead at FF, and the
lane clocks lie within 8.1 ps of each other at SS and 3.9 ps at FF. The *DCAL east interface data sheet* gives the
figures by lane.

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
controller. The chains as stitched hold 352 or 353 flops each (5,645 flops), four of them with a lockup latch, so a
load takes 353 scan_clk cycles, 3.5 us at 100 MHz. The block is timed in two modes,
``func`` and ``shift``. In shift, scan_in and scan_out have 4 ns of input and output delay on the 10 ns scan_clk.
Capture cycles (scan_en at 0 with scan_clk running) have no timing mode of their own in the block.

Power
-----

VDD and VSS reach the block from the package's bump array over it, one 16 um bump per rail every 40 um in both
directions, with VDD and VSS offset by half a pitch. The block's own mesh is on M8 and M9, and its signals use M1 to
M7, so the chip should route no signal over the block. The IR run assumes one alignment of the array over the block.
A chip that places the array differently over an instance must have the run repeated with the real bump positions.

Each instance is estimated at 41 mW at TT and 1.0 GHz (15 mW of logic, an estimate, and 26 mW for the eight macros,
assumed figures), which is 59 mA on each rail, and 82 mW for both instances. Measured on the final netlist with the
testbench's workload at TT, one instance draws 67.1 mW, 48.6 mW of it in the macros (from their Liberty and the assumed
figures, so an estimate), and the static drop is 7.0 mV (1.0%) on the worse rail.

The static IR drop inside the block is held to 2% of the supply (14 mV at 0.7 V) on VDD and on VSS, from the bump pads
to the cells. This is the block's share only. The package and the chip's delivery to the bumps add their own drop, so
the chip's budget must take the block's 2% out of its total and hold the rest for the levels above.

Hand-off views
--------------

``make views`` builds every view from the routed database. The SDC files source the sign-off command's helper for port
budgets against the mean clock arrival (``/opt/signoff/sdc.tcl``), which the chip's timing environment must provide.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the merged layout, cells and macros included
   * - LEF
     - abstract with the outline, pins by edge and blockages on M1 to M9
   * - Liberty
     - timing model at SS and FF, from the routed run
   * - Netlist
     - the final Verilog netlist with scan chains stitched
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the constraints of the modes ``func`` and ``shift``
   * - Timing abstract
     - port timing at SS and FF, with the lane output constraints (±35 ps against each dac_ck, same-edge check) and
       the core_rst_n pin constraint
   * - Data sheet
     - one page on the east interface with the measured skews, as in the table below

.. list-table:: East interface figures for the data sheet
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Limit
     - SS
     - FF
   * - Data-to-clock offset, C0, C1, F0, F1, worst bit
     - ±35 ps
     - -12.3 ps
     - -6.5 ps
   * - Spread of the four lane clocks
     - 100 ps
     - 8.1 ps
     - 3.9 ps
   * - core_clk insertion delay, worst register or macro
     - 350 ps (SS)
     - 248 ps
     - 146 ps

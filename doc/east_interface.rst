DCAL east interface data sheet
==============================

DCAL drives four source-synchronous DAC lanes from its east edge. Each lane's data leaves its launch flops on the rising
edge of core_clk at the lane's clock gate, and the lane clock dac_ck is the inverse of that gated clock, so the DAC takes
the data on the rising edge of dac_ck, half a cycle after it changed. The lanes run at 1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 52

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

Pins run north to south C0, C1, F0, F1, with each dac_ck in the middle of its group. Every data and clock pin is driven
by a BUFx6f SLVT cell and is specified for a load of 10 fF. A lane clock is held low while its lane is disabled
(CTRL.LANE_EN) or in scan mode, and its first rising edge after a lane is enabled comes half a cycle after the first
launch.

Timing at the pins
------------------

The offset is a data edge's arrival at its pin less the arrival of the dac_ck falling edge that comes from the same
core_clk edge. The specification allows ±35 ps, and the four lane clocks must lie within 100 ps of each other. Values are
from the routed, extracted layout of commit ``aa1908f`` (our clock report, one corner per session, no OCV derate).

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 20 30

   * - Lane
     - dac_ck fall, SS (ps)
     - Offset at SS (ps)
     - dac_ck fall, FF (ps)
     - Offset at FF (ps)
   * - C0
     - 322.8
     - -12.3 to -11.5
     - 190.5
     - -6.5 to -4.9
   * - C1
     - 322.3
     - -11.6 to -10.4
     - 190.1
     - -6.0 to -4.2
   * - F0
     - 315.2
     - -12.3 to -10.5
     - 186.7
     - -6.4 to -3.6
   * - F1
     - 314.7
     - -12.3 to -10.0
     - 186.6
     - -6.4 to -3.3

The four lane clocks lie within 8.1 ps of each other at SS and 3.9 ps at FF. The clock arrivals count from the core_clk
pin. With OCV (5%) and the 30 ps setup and 8 ps hold uncertainty, the sign-off timing leaves +0.7 ps of setup and
+3.7 ps of hold at the worst lane pin, so the ±35 ps window is met at every corner with a margin of a few picoseconds.

A DAC sampling on the rising edge of dac_ck therefore sees every data bit settled at least 465 ps before and held at
least 465 ps after that edge at the block's pins, less what the package and the board add between DCAL and the DAC. The
lane constraints for chip timing are the output delays of constraints/dcal_func.sdc (section DAC lanes), and the timing
views (``make views``: Liberty at SS and FF, LEF, SPEF, netlist) carry them.

DCAL east interface data sheet
==============================

DCAL drives four source-synchronous DAC lanes from its east edge at 1.0 GHz. Each lane's data leaves its launch flops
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
     - coarse lanes 0x80 (midscale), fine lanes 0. dac_ck runs.
   * - Lane disabled (CTRL.LANE_EN bit at 0)
     - dac_ck held low, data holds its last word. The first rising edge of dac_ck after the lane is enabled comes
       half a cycle after the first new launch.
   * - scan_mode at 1
     - every dac_ck held low. The launch flops are on the scan chains, so the data pins toggle during shift.

Timing at the pins
------------------

The offset is a data edge's arrival at its pin less the arrival of the dac_ck falling edge that comes from the same
core_clk edge, and the specification allows ±35 ps at SS and FF. The slacks are those of the sign-off timing of that
window, with 5% OCV, 30 ps setup and 8 ps hold uncertainty on every clock, the forwarded ones included, and credit for
the core_clk tree that data and dac_ck share. Arrivals count from the core_clk pin. A DAC that samples on the rising
edge at a 50% duty cycle sees data settled for 500 ps less the offset before that edge, and held for 500 ps plus the
offset after it, before core_clk's duty-cycle error and what the package and board add between DCAL and the DAC.

The figures below come from the routed, extracted database of release 1.1 (run REL2 of the run records, built from
commit c2691f7), made by ``make east-sheet`` from that run's clock reports and sign-off timing of the ECO 1 layout.
Release 1.0 (run REL1) gave the same figures, apart from the dac_ck fall of lanes C1 and F1 at SS, 0.1 ps earlier.

.. include:: east_figures.rst

The chip times the DACs with the functional timing models of the block (*DCAL integration notes*, section DAC lane
interface). The ±35 ps window is checked flat on the block, because a model cannot carry the shared clock path.

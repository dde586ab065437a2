P1 to P5: placed timing of the trial netlist
============================================

Each run took the full design through synthesis, floorplan, scan flop swap, global placement, chain stitching,
timing-driven placement, repair and legalization (``make place``), and timed it at SS and FF with ideal clocks, scan
flops, the lane clock gates, 5% OCV and 30 ps of setup uncertainty.

P1, TAPS 8. The core_clk paths missed by 28 ps, every one of them into ``u_lms.tap_sum``. The 35-bit accumulator added
the product's sum and carry words and the previous sum in one cycle, and the clear register fanned out to all 1,120 sum
bits.

P2 added 110 ps to the setup uncertainty that synthesis sees, the plan's skew and clock OCV (DR10), so that synthesis
would size stages to the layout's budget. The worst path got worse, -54.6 ps, and read::

    u_lms.tap_sum[3][4][0]/QN   122.6
    8 x FAx1 CON in a row       601.8
    ...                        1001.8  data arrival
                                947.3  data required, slack -54.6

Synthesis had built the carry as a ripple chain of full-adder cells, which its estimate accepted, and placement spread
them. The cause is the adder form, not the budget.

P3 split each accumulator into an 18-bit low half and a 17-bit high half with a registered carry between them (RTL
change). The worst path moved to the high half, -32.4 ps, again a chain of 15 full-adder and majority cells.

P4 barred the full-adder cell in synthesis. The adders became carry networks of gates, and the worst core_clk path rose
to +58.2 ps, for 33% more cells (60,179 placed). That changed the size choice (record S1).

P5 is the design as built: TAPS 6, adder cells barred, the split accumulators. Worst core_clk slack +40.9 ps
(``u_lms.tap_high`` carry, then the LMS update walk's shifter at +49.9 ps), 46,646 cells, 6,953 um2 of cells, SLVT 1.3% of
cells after repair. The negative slack of the run (-69.6 ps, TNS -5,864 ps) is on the 88 lane data ports only: with ideal
clocks the forwarded clock has no latency, while the data has its launch flop's clock-to-output. These paths are judged
after the clock tree, where the lane clock gate, the forwarding gate and the port buffers exist. FF hold before the tree
is -6.4 ps; hold is repaired after the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst core_clk path
     - Slack (ps)
   * - P1
     - TAPS 8
     - LMS accumulator, clear fan-out
     - -28.0
   * - P2
     - synthesis sees 140 ps uncertainty
     - LMS accumulator, ripple chain
     - -54.6
   * - P3
     - accumulator split in two halves
     - LMS high half, ripple chain
     - -32.4
   * - P4
     - full-adder cell barred
     - LMS clear fan-out
     - +58.2
   * - P5
     - TAPS 6 (as built)
     - LMS high half carry
     - +40.9

Not checked in these runs: the lane window (needs the tree), shift-mode timing (the flow times func only), routing.

DCAL specification
==================

DCAL drives one RF output channel of the signal generator, in which a coarse and a fine DAC are summed, and calibrates
the pair in the background. The waveform core delivers four signed 16-bit samples per core_clk cycle (4 GS/s at
1.0 GHz), one per polyphase lane. For each sample, the coarse DAC gets the top byte as its code, and the fine DAC gets
what the coarse DAC will miss. A level table for each coarse DAC phase holds the level that this phase really produces
for every code, so the residual (the sample less that level) is exact for the converter that will see the code.

The fine DAC differs from the coarse DAC in gain, delay and frequency response, and it differs from phase to phase. A
FIR with ``TAPS`` taps per output phase (6 as built) shapes the residual so that the fine DAC's output lines up with the
coarse DAC's, and a programmable delay keeps the coarse codes in step with the FIR. The observation receiver measures
the summed output and returns, for every phase, the ideal output less the measured one. DCAL captures 512 cycles of this
error together with the residuals that produced it. From that capture an LMS engine computes new taps and a new offset
for each phase, and the new set goes live, whole, at a frame boundary.

DCAL is one flat block, ``dcal``, on ASAP7 at 1.0 GHz, with about 50,000 cells and eight SRAM macros. The ASIC carries
two instances, one per RF channel. Ports, registers, resets and the outcome of requests that meet are specified in the
document *DCAL interface*, and the faults found in the plan and in the plans of later releases are listed in *DCAL design review*.

Calibration
-----------

The four phases of a polyphase DAC have the problem of the channels of a time-interleaved ADC: each phase has its own
offset, gain and timing error, and the errors repeat every four samples. We use the background LMS estimation of the
thesis *Research and Development on Digital Calibration Algorithm of Time Interleaved ADC* (University of Electronic
Science and Technology of China, 2015), chapter 3, which treats offset mismatch in section 3.2, gain mismatch in
section 3.3 and sampling-clock skew by equalization in section 3.4. We apply the same loops to each phase of the fine
path of a DAC instead of to the channels of an ADC.

Offset
   The offset ``o_q`` of phase ``q`` moves with the sum of that phase's errors over a capture.

Gain
   The main tap ``c_q[k0]``, with ``k0 = (TAPS - 1) / 2`` rounded down, starts at 1.0 (1024). If phase 1 of the fine
   DAC is 1% weak, the loop raises ``c_1[k0]`` towards 1034.

Skew and response
   The taps on either side of ``k0`` form a fractional delay and a short equalizer. Each tap moves with the product of
   the error and the residual ``k`` samples back.

A skew loop that moves a sampling instant, such as the one of *Background Timing-Skew Calibration Algorithm for the
TIADC Based on Zero-Crossing Detection* (section 3), needs an adjustable delay in each converter's clock. DCAL has no
such control over the DAC clocks, so the FIR does that work. The level tables are measured outside DCAL and loaded
through the AHB port, and the LMS engine does not change them.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 10 40

   * - Clock (SDC name)
     - Port
     - Source
     - Period
     - Clocks
   * - core_clk
     - core_clk
     - chip PLL
     - 1.0 ns
     - every datapath register, the macros and the register file
   * - dac_ck0 to dac_ck3
     - dac_ck[0] to dac_ck[3]
     - core_clk
     - 1.0 ns
     - the DAC lanes C0, C1, F0, F1, forwarded with their data and inverted
   * - hclk
     - hclk
     - fabric
     - 4.0 ns
     - the AHB front end, asynchronous to core_clk
   * - scan_clk
     - scan_clk
     - tester
     - 10.0 ns
     - every register during scan shift

hclk and core_clk meet only in the bridge's four-phase request and acknowledge, and in the synchronizer that tells the
AHB side whether the core domain is in reset. Data that crosses is held still by the handshake for at least two cycles
of the slower clock.

The block has two modes, ``func`` and ``shift``, each with its own SDC and a common file for drivers and loads. In
``func``, scan_mode and scan_en are 0 by case analysis, and core_clk, hclk and the four forwarded clocks are defined.
Every clock, the forwarded ones included, carries 30 ps of setup and 8 ps of hold uncertainty. A forwarded clock is
compared with its data on the same core_clk edge (multicycle 0 for setup and -1 for hold). In ``shift``, scan_mode and
scan_en are 1, the scan clock mux in front of each tree selects scan_clk, and every dac_ck is held low, so scan_clk is
the only clock. Each mode cuts the other mode's ports with a false path that carries its reason.

core_rst_n is asynchronous at the pin and enters a two-flop synchronizer, so the core domain leaves reset on the second
or third core_clk edge after the pin rises (the second in simulation). hresetn may fall at any time and rises on an hclk
edge. The AHB front end is held in reset only while both hresetn and its own two-flop synchronized copy of it are low.
Assertion therefore comes from a flop, and every flop of the front end sees it on the same edge (DR7). Release follows
the pin, and a transfer in the first cycle after release is taken. hresetn must stay low for at least three hclk cycles,
so that the synchronized copy is low on at least one edge. The front end takes the write data on the
first hclk edge after the address phase, and the transfer is completed in the core only if hresetn is still high on the
next edge, which the synchronized copy shows before the transfer is handed to the bridge, because a master in reset may
already drive hwdata to 0 (DR15).

Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset, and the clocks
run during reset. The coarse delay line and the coarse launch flops reset to code 0x80, midscale, and the fine lanes to
0 (DR8). The macros are not reset. What a reset of one domain alone does, and what the first access after it sees, is
given in *DCAL interface*, section Resets.

The 2:1 derivative (release 1.5) adds a lane hold to the core reset (DR24). A counter that the core reset clears
counts the first eight edges after the reset, and while it runs the transport stage of every lane loads the lane's
reset code in place of stage 7. The word of output cycle 9, the first that carries a sample taken after the reset,
therefore reaches the launch flops first, and the samples and FIR stages that have no reset drain unseen. The hold
changes nothing else: with the hold released the derivative's RTL is the low-power revision's.

ECO 2 (release 1.7) brings the same hold to the 3:2 slot as a functional ECO on the low-power revision's routed
database. Its RTL is the derivative's, so its lanes behave after a core reset as the derivative's do. Releases 1.0,
1.1, 1.2 and 1.4 have no hold, and after a synchronized core reset of one to three cycles their lanes can still carry
samples from before the reset (DR51). *DCAL interface*, section Resets, lists the releases with and without the hold.

Units
-----

Each unit is a module in its own file. ``TAPS`` is a parameter, planned at 6 and allowed from 4 to 8, and it is set once
at the first synthesis to bring the cell count nearest 50,000. The full design was synthesized at ``TAPS`` 6, 7 and 8
with the synthesis settings that the layout uses (no full-adder cells, see the run records): 43,886, 50,411 and 56,739
cells, macros included, before scan and layout. Placement, the clock tree and repair add 4,000 to 8,000 cells, so
``TAPS = 6`` comes nearest 50,000, and it is the value built.

The table gives each unit's size in the frozen netlist at ``TAPS = 6``, as ``make units`` counts it
(``scripts/unit_area.py``). Registers keep their unit's name through synthesis but the logic between them does not, so
each unnamed cell is counted with the unit of the nearest register or macro that it feeds. The last column is the
first estimate, from before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 19 20 33 10 9 9

   * - Unit
     - Module
     - Function
     - Cells
     - Area (um2)
     - Estimate
   * - Coarse-code units (4)
     - dcal_coarse_unit
     - code select for each table, table read, residual ``x - L``, saturation to 14 bits
     - 1,093
     - 197
     - 2,400
   * - Coarse delay
     - dcal_coarse_delay
     - delay of the 32 code bits by ``D`` samples
     - 450
     - 79
     - 1,500
   * - FIR (4 phases)
     - dcal_fir, dcal_fir_phase
     - Booth partial products of all taps of one phase, with the offset and rounding rows, in one compressor tree, then
       one carry-propagate adder and saturation to 14 bits
     - 13,379
     - 1,944
     - 16,000
   * - Coefficient bank
     - dcal_coef_bank
     - active set (4 x TAPS taps and 4 offsets, 12 bits), shadow set (the same values at 20 bits), frame counter, swap
     - 3,445
     - 494
     - 2,400
   * - Capture
     - dcal_capture
     - 512 observation words with obs_valid, 512 residual words, lag CAP_LAG
     - 645
     - 112
     - 1,500
   * - LMS engine
     - dcal_lms
     - one capture word per cycle, 4 x TAPS products and 4 offset sums into 35-bit accumulators, shift, saturating
       write of the shadow set, commit
     - 22,522
     - 3,166
     - 14,000
   * - Lane outputs (4)
     - dcal_lane_out
     - transport stage, launch flops, lane clock gate, forwarding gate
     - 380
     - 71
     - 1,200
   * - AHB front end and bridge
     - dcal_ahb_slave, dcal_cdc_bridge
     - AHB-Lite slave on hclk, four-phase request and acknowledge into core_clk
     - 511
     - 71
     - 1,200
   * - Register file
     - dcal_regs
     - control and status, table, coefficient and capture windows, on core_clk
     - 1,213
     - 161
     - 2,500
   * - Wrappers
     - dcal_sram_256x32, dcal_sram_256x64, dcal_clk_gate, dcal_clk_mux, dcal_clk_fwd, dcal_sync, dcal_rst_sync
     - kit cells, and the logic at the macros' pins
     - 43
     - 3
     - 100
   * - Port logic
     -
     - buffers and ties on outputs with no register behind them (scan_out before stitching, ID bits)
     - 245
     - 14
     -
   * - Standard cells, frozen netlist
     -
     -
     - 43,920
     - 6,312
     - 42,800
   * - Added in layout
     -
     - scan, clock trees, hold and repair buffers, port buffers, lane cells
     - 4,577
     - 882
     - 8,000

The layout row is the routed netlist (48,497 cells, 7,194 um2) less the frozen one, with resized cells counted at their
new size. The LMS engine came out 60% over its estimate. Each of its 24 products is registered in carry-save form (two
26-bit words) before it reaches its accumulator, and each accumulator is split into a low and a high part with a
registered carry, because the full-width adders missed timing at SS (run P5 of the run records). The coefficient bank
grew when the shadow values gained their 8 fraction bits (DR13), which adds 4 x (TAPS + 1) x 8 = 224 flops and their
write enables.

The next two sections define the datapath for the RTL, the reference model and the testbench.

Arithmetic
----------

All values are two's complement unless stated. ``sat(v, b)`` clamps ``v`` to the signed ``b``-bit range
``[-2^(b-1), 2^(b-1) - 1]``. ``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``rshift(v, s)`` is ``(v + 2^(s-1)) >>> s`` for ``s > 0`` and ``v`` for ``s = 0``, computed without overflow.

Sample numbering
   Input sample ``n = 4m + p`` is lane ``p`` of the input register's cycle ``m``. Output sample ``n`` is phase
   ``q = n mod 4`` of the output cycle ``n div 4``.

Coarse code and table
   ``code[n] = x[n][15:8] XOR 0x80``. The table that converts it is the one of coarse DAC phase
   ``j = (n + D) mod 4``, where ``D`` is COARSE_DELAY. The level is ``L[n] = sext(TABLE[j][code[n]][16:0])``.

Residual
   ``r[n] = sat(x[n] - L[n], 14)``. A sample that enters while the datapath is disabled gives ``code = 0x80`` and
   ``r = 0`` without a table read. A cycle without smp_valid while enabled gives four samples ``x = 0``, which are
   looked up like any other.

Coarse lanes
   Coarse output sample ``t`` carries ``code[t - D]``. With ``D = 36 + d`` this is input sample ``t - 36 - d``.
   Codes before the first sample after reset are 0x80.

FIR
   Output sample ``n`` of phase ``q = n mod 4`` is

   ``y[n] = sat((sum_{k=0..TAPS-1} c_q[k] * r[n-k] + o_q * 2^10 + 2^9) >>> 10, 14)``

   where ``c_q[k]`` (signed 12 bits, 1024 = 1.0) and ``o_q`` (signed 12 bits, in fine LSBs) are the active set that
   applies to the frame of sample ``n``. Fine output sample ``t`` carries ``y[t - 36]``. Residuals before the first
   sample after reset are 0.

Swap
   ``c_q[k] = sat(rshift(S_q[k], 8), 12)`` and ``o_q = sat(rshift(So_q, 8), 12)``, where ``S`` and ``So`` are the
   20-bit shadow values at the swap.

Capture
   For a capture that starts at input cycle ``m0`` (cycle 0 of a frame): ``R[i]`` holds ``r[4(m0+i) + p]`` for
   ``p = 0..3``, and ``E[i]``, ``V[i]`` hold obs_data and obs_valid as taken on the edge that takes input cycle
   ``m0 + i + CAP_LAG``, for ``i = 0..511``. ``e_q[i]`` is the signed 12-bit field ``q`` of ``E[i]``, and
   ``R_q[i]`` is the residual of lane ``q``.

LMS update
   The residual sequence of the capture is ``rc[4i + q] = R_q[i]``, with ``rc[j] = 0`` for ``j < 0``. For each phase
   ``q`` and tap ``k``:

   ``G_q[k] = sum over i with V[i] = 1 of e_q[i] * rc[4i + q - k]``

   ``O_q = sum over i with V[i] = 1 of e_q[i]``

   These sums are exact (at most 35 bits). The pass then writes

   ``S_q[k] = sat(S_q[k] + rshift(G_q[k], TAP_SHIFT), 20)``

   ``So_q = sat(So_q + rshift(O_q, OFS_SHIFT), 20)``

   and commits. ``e`` is the receiver's residual, the ideal output less the measured one, so a positive product of
   error and regressor raises the tap. The shadow keeps 8 bits below the coefficient LSB, so updates smaller than one
   LSB of the active set accumulate over passes instead of being lost.

Pipeline
--------

Every sample takes the same path of registers, numbered from the input register (stage 0) to the launch flop (stage 9).

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Stage
     - Register
     - Work that ends in it
   * - 0
     - input register (sample and valid), obs input register alongside
     - none (port)
   * - 1
     - the table macro's own address register, sample copy
     - code select for the table of each phase
   * - 2
     - level register at the macro pins, sample copy
     - table read (240 ps derated)
   * - 3
     - residual and code
     - level select, subtract, saturate
   * - 4
     - FIR 1, residual history of three cycles in lane order
     - carry to the FIR
   * - 5
     - FIR 2
     - Booth select with the active set, first compressor levels
   * - 6
     - FIR 3, two rows
     - compressor levels down to two rows
   * - 7
     - FIR 4, fine word
     - carry-propagate add, saturation
   * - 8
     - transport
     - wire and buffers to the lane regions
   * - 9
     - launch
     - none (port)

The coarse code follows the same stages, with a delay of 0, 1 or 2 extra cycles per phase taken from the registers of
stages 4 to 7, so that coarse output sample ``t`` carries ``code[t - D]``. The frame counter counts input cycles: stage
``s`` holds cycle ``c - 1 - s`` of the frame when the counter shows ``c``. The active set changes when stage 4 moves to
cycle 0 of a frame.

Latency
-------

The nine register stages from the input register to the launch flop delay every sample by 36 samples, and the FIR's
unit tap at ``k0`` adds ``k0`` more (2 as built). Input sample ``4m + p`` therefore leaves as output sample
``4m + p + 38``, in output cycle ``m + 9 + (p + 2) div 4``. Lanes 0 and 1 leave 9 cycles after the input register
took them and lanes 2 and 3 after 10. A tenth stage would have pushed lanes 2 and 3 to 11 cycles and used up the
reserve (DR1).

The coarse delay ``D`` is ``36 + k0`` after reset. Lane 3 of cycle ``m`` leaves the coarse lanes in cycle
``(4m + 3 + D) div 4``, which stays within ``m + 11`` only for ``D <= 44``, and ``D`` can't be less than the pipeline's
own 36 samples, so COARSE_DELAY takes 36 to 44. Table ``j`` converts the codes of input lane ``(j - D) mod 4``. At
``D = 38``, for example, lane 0 feeds table 2 (DR3). The rule that the testbench checks is given in *DCAL interface*,
section Samples and lanes.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 10 34

   * - Instances
     - Macro
     - Size (um)
     - Area (um2)
     - Use
   * - u_table0 to u_table3
     - fakeram7_256x32
     - 8.36 x 42
     - 351 each
     - level tables, one per coarse DAC phase
   * - u_cap_obs0, u_cap_obs1
     - fakeram_256x64
     - 16.72 x 42
     - 702 each
     - observation capture, words 0 to 255 and 256 to 511
   * - u_cap_ref0, u_cap_ref1
     - fakeram_256x64
     - 16.72 x 42
     - 702 each
     - residual capture, words 0 to 255 and 256 to 511

The eight macros take 4 x 351.1 + 4 x 702.2 = 4,213 um2. They are the kit's fakeram macros, which come with a typical
view only, so timing derates them by 10% (twice the cells' 5%), and every figure that rests on them is an estimate.
Clock to read data is 218 ps, 240 ps derated, and address and write data need 50 ps of setup and of hold, 55 ps
derated. The level register therefore sits at the macro pins, so that stage 3 starts from a flop, and hold buffers in
front of the macro inputs stand in the same channel. Every macro pin is on M4 on one vertical side, the west side in R0.
In R0 and MX the pins face west and in MY and R180 they face east, so these four orientations are the ones used.

Each macro is single-ported. While the datapath is enabled it reads every table every cycle, and the capture unit or
the LMS engine owns the capture macros, which is why AHB reaches the tables and captures only with ENABLE at 0
(*DCAL interface*, section Requests that meet).

The kit's simulation models OR each write into the old word and start unknown. The wrappers therefore come with a
behavioural model of our own in which a write replaces the word (DR4). RTL and netlist simulation use it, while layout
and timing keep the kit's LEF and Liberty.

Floorplan
---------

The core is sized from the planned cells and the macros:

- cells: 50,000 x 0.13 um2 (an average ASAP7 cell) = 6,500 um2
- macros: 4,213 um2
- core at 53% starting utilization: (6,500 + 4,213) / 0.53 = 20,210 um2

As a 3:2 rectangle this is 174 x 116 um. We round it up to a die of 180 x 120 um with west and east as the short edges,
which leaves about 3 um at the short edges and 2 um at the long ones for the core margin. Over the whole die the
starting utilization is 10,713 / 21,600 = 50%. The outline is fixed at RTL freeze.

As frozen, the outline comes from the synthesized netlist instead of the planned count: 6,304 um2 of cells and 4,213 um2
of macros at 53% give a core of 174.96 x 115.20 um (20,155 um2), and with a 2.16 um margin the die is 179.28 x 119.52 um
(21,428 um2). The placed design starts at 52.3% of the core.

The sample path runs from west to east along the northern half, and capture and LMS work sit in the southern half.
The macros stand in two rows, each made of pin-facing pairs: the west macro of a pair in MY, the east one in R0, and a
channel of at least 14 um between them. The channel holds the level or capture registers and the macros' hold buffers,
and it gets its own well taps, which a narrower row beside a macro would not get (DR11). This gives the row lengths:

- table row: 2 x (8.36 + 14 + 8.36) = 61.4 um, so about 62 um
- capture row: 2 x (16.72 + 14 + 16.72) = 94.9 um, so about 95 um

Both rows start east of a 16 um strip of cells along the west edge. A macro flush with the west edge would push the
registers behind its pins more than 20 um from their ports (DR11).

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Region
     - Place
     - Size (um)
     - Contents
   * - West strip
     - along the west edge
     - 16 x 120
     - sample and observation input registers, AHB front end, hclk tree
   * - Table row
     - against the north edge, east of the strip
     - 62 x 42
     - u_table0 and u_table1, u_table2 and u_table3 as pairs, with level registers and hold buffers in each channel
   * - Capture row
     - against the south edge, east of the strip
     - 95 x 42
     - the obs pair (u_cap_obs0, u_cap_obs1) west of the residual pair (u_cap_ref0, u_cap_ref1), with their write and
       read registers in each channel
   * - Middle band
     - between the rows, east of the strip
     - about 32 high
     - coarse-code units, residual and its history
   * - FIR and coefficient bank
     - north half, east of the table row
     -
     - dcal_fir, dcal_coef_bank
   * - LMS engine
     - south half, east of the capture row
     -
     - dcal_lms
   * - Lane regions
     - east edge, C0, C1, F0, F1 from north to south
     - behind their pins
     - transport and launch flops, lane clock gate, forwarding gate, port buffers

The rows stand against the north and south edges, so each channel opens only towards the middle band, and every wire
into a channel comes from there. The observation pins sit just north of the capture row for that reason: obs_data
crosses the strip, turns east in the middle band and drops into the obs channel.

.. list-table::
   :header-rows: 1
   :widths: 10 48 8 34

   * - Edge
     - Ports
     - Pins
     - Order
   * - West
     - smp_data[63:0], smp_valid, then hclk, hresetn, hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0],
       hready, hrdata[31:0], hreadyout, hresp, then obs_data[47:0], obs_valid
     - 206
     - north to south samples (65), AHB (92), observation (49), all north of the capture row
   * - East
     - c0_data[15:0], c1_data[15:0], f0_data[27:0], f1_data[27:0], dac_ck[3:0]
     - 92
     - north to south C0, C1, F0, F1, each lane's dac_ck in the middle of its group
   * - North
     - core_clk, core_rst_n, scan_clk, scan_mode, scan_en, scan_in[15:0]
     - 21
     - core_clk at the middle of the edge
   * - South
     - scan_out[15:0]
     - 16
     -

The middle band is what the 116 um core height leaves between two rows of 42 um. The 206 west pins share the 76 um
of edge north of the capture row, an average pitch of about 0.37 um. Spread over the whole east edge, the 92 lane pins
are 1.3 um apart, so a coarse group of 17 pins spans about 22 um and a fine group of 29 pins about 38 um, and each lane
region is about as tall as its group.

Clocks in the layout
--------------------

core_clk enters at the middle of the north edge and passes the scan clock mux there before the tree. The tree has one
balanced trunk, and the macro clock pins hang on the register tree like any flop. Clock nets run on M5 to M7 with double
width and spacing. The targets at SS are 80 ps of skew and 350 ps of insertion delay, and our own script measures both
from the routed, extracted database. The farthest sinks, in the two southern corners, are 90 + 120 = 210 um of wire from
the root. hclk enters on the west edge with the AHB pins, passes its own scan clock mux and has a small tree in the west
strip.

Each lane has its own clock gate in its region. The lane's launch flops and a forwarding gate hang on it, so data and
lane clock share the tree down to that gate. dac_ck is the inverse of the gated clock, held low while the lane is
disabled (CTRL.LANE_EN) or scan_mode is 1. The DAC samples on the rising edge of dac_ck, half a cycle after the data
changed, in the middle of the eye.

Release 1.4, the low-power revision, adds six more clock gates in the core_clk tree, on the coefficient sets, the LMS
engine's products and sums, the capture counters and the register file. *DCAL low-power revision plan* gives their
groups, enables and place in the tree.

Behind the lane gate each data bit passes an SDFHx4 SLVT launch flop, an INVx2 SLVT and
a BUFx6f SLVT port buffer in the row of its pin. The scan path leaves each launch flop
through a small buffer of its own, so every launch flop drives the same load. The
forwarded clock passes the NOR2x1 forwarding gate, three BUFx2 SLVT and a BUFx6f SLVT,
and the gate's hold input has a buffer of its own. The lane gate is an ICGx8DC SLVT
beside the lane's dac_ck pin.

Data and lane clock share the tree down to the output pin of the lane gate. That pin is
also the common point the timer takes when it removes reconvergence pessimism: the
credit equals the late less the early arrival there (34.46 ps in lane C0 at SS).
Everything behind it is unshared, the wires from the gate to each launch flop and to the
forwarding gate included.

Let ``C`` be the delay from the lane gate's output to the falling edge of dac_ck at its
pin, and ``D`` the delay to one data edge at its pin, both taken from the late analysis
without derate. ``C'`` and ``D'`` are the same delays in the early analysis without
derate. The offset ``s = D - C`` is what the clock report gives for each bit. The setup
check takes late data against an early clock, each 5% off, and 30 ps of uncertainty. The
hold check takes early data against a late clock and 8 ps:

   ``s <= 35 - 30 - 0.05 (D + C') - (C - C')``

   ``s >= -35 + 8 + 0.05 (C + D') + (D - D')``

``C'`` and ``D'`` are shorter than ``C`` and ``D`` before any derate, because the early
analysis takes the smallest pin capacitance of each Liberty range (about three quarters
of the largest) and the sharper edges that follow from it. At the forwarding gate the
early analysis also takes the sharper of the edges from its two inputs, which is the
hold buffer's, while the late analysis keeps the slower edge of the loaded lane clock.
``C - C'`` therefore costs the setup side and ``D - D'`` the hold side, on top of the
derate.

Take lane C0 at SS (layout of runs F4 and F5). The clock side is ``C = 85.76`` ps: 0.49 of wire to the
forwarding gate, 10.98 in the NOR2x1, 17.92, 16.38 and 17.78 in the three BUFx2, 20.76 in
the BUFx6f and 1.22 of wire to the pin, 83.81 ps in cells and 1.95 ps in wires. The early
analysis gives ``C' = 80.98`` ps. The latest bit, c0_data[5] rising, has ``D = 74.31``
ps: 0.94 of wire to the flop, 42.69 in the SDFHx4, 8.60 in the INVx2, 20.66 in the
BUFx6f and 1.41 in the other wires. Its offset is ``74.31 - 85.76 = -11.45`` ps, and
the upper end of the window is ``5 - 0.05 (74.31 + 80.98) - (85.76 - 80.98) = -7.54`` ps,
3.91 ps away. The earliest bit, c0_data[8] falling, has ``D = 73.46`` and ``D' = 70.88``
ps, so its offset is -12.30 ps and the lower end is
``-27 + 0.05 (85.76 + 70.88) + (73.46 - 70.88) = -16.59`` ps, 4.29 ps away.

For one bit, c0_data[0], the 70 ps between the limits thus go as follows: 38 ps to the
two uncertainties, 15.6 ps to the derate on the two unshared paths, 7.4 ps to the early
pin loads and 0.3 ps to the difference between rising and falling data, which leaves
8.6 ps. Across the bits of a lane the offsets also spread, by 0.9 ps in C0 and 2.3 ps in
F1, with the wire from the gate to each flop and from each port buffer to its pin. The
two margins of a lane therefore add up to 8.2 ps in C0 and to 5.0 ps in F1.

The fine lanes fare worst. Their gates drive 29 flops against 17, so the lane clock
arrives with a slower edge (32 against 21 ps at SS). The launch flops and the
forwarding gate are slower behind it, and the early analysis, which sees a sharper
edge, gains more on the clock side (``C - C'`` 5.9 against 4.5 to 4.8 ps).

.. list-table:: Lane window at SS, layout of runs F4 and F5 (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * -
     - C0
     - C1
     - F0
     - F1
   * - ``C``, clock side (cells + wires)
     - 85.76 (83.81 + 1.95)
     - 85.15 (83.56 + 1.59)
     - 88.00 (86.21 + 1.79)
     - 87.72 (85.96 + 1.75)
   * - ``C'``, clock side, early
     - 80.98
     - 80.65
     - 82.06
     - 81.85
   * - Setup side, latest bit
     - c0_data[5] rise
     - c1_data[15] rise
     - f0_data[27] rise
     - f1_data[23] rise
   * - ``D`` (cells + wires)
     - 74.31 (71.95 + 2.36)
     - 74.72 (72.26 + 2.46)
     - 77.54 (74.06 + 3.48)
     - 77.70 (74.08 + 3.62)
   * - Offset ``s = D - C``
     - -11.45
     - -10.43
     - -10.45
     - -10.02
   * - 35 less 30 ps setup uncertainty
     - 5.00
     - 5.00
     - 5.00
     - 5.00
   * - Derate ``0.05 (D + C')``
     - 7.76
     - 7.77
     - 7.98
     - 7.98
   * - Early pin loads ``C - C'``
     - 4.78
     - 4.50
     - 5.93
     - 5.87
   * - Upper end of the window
     - -7.55
     - -7.27
     - -8.91
     - -8.85
   * - Setup margin
     - 3.91
     - 3.16
     - 1.54
     - 1.17
   * - Hold side, earliest bit
     - c0_data[8] fall
     - c1_data[8] fall
     - f0_data[14] fall
     - f1_data[14] fall
   * - ``D``, ``D'``
     - 73.46, 70.88
     - 73.51, 70.93
     - 75.67, 72.82
     - 75.37, 72.51
   * - Offset ``s = D - C``
     - -12.30
     - -11.64
     - -12.32
     - -12.35
   * - -35 plus 8 ps hold uncertainty
     - -27.00
     - -27.00
     - -27.00
     - -27.00
   * - Derate ``0.05 (C + D')``
     - 7.83
     - 7.80
     - 8.04
     - 8.01
   * - Early pin loads ``D - D'``
     - 2.57
     - 2.58
     - 2.86
     - 2.86
   * - Lower end of the window
     - -16.59
     - -16.62
     - -16.10
     - -16.13
   * - Hold margin
     - 4.29
     - 4.98
     - 3.78
     - 3.78

.. list-table:: Lane window at FF, layout of runs F4 and F5 (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * -
     - C0
     - C1
     - F0
     - F1
   * - ``C``, clock side (cells + wires)
     - 49.01 (46.96 + 2.05)
     - 48.47 (46.83 + 1.64)
     - 49.92 (48.04 + 1.87)
     - 49.78 (47.94 + 1.84)
   * - ``C'``, clock side, early
     - 46.62
     - 46.20
     - 47.06
     - 46.95
   * - Setup side, latest bit
     - c0_data[0] fall
     - c1_data[15] fall
     - f0_data[27] fall
     - f1_data[23] fall
   * - ``D`` (cells + wires)
     - 44.13 (41.34 + 2.79)
     - 44.24 (41.59 + 2.64)
     - 46.28 (42.47 + 3.81)
     - 46.48 (42.51 + 3.97)
   * - Offset ``s = D - C``
     - -4.89
     - -4.23
     - -3.64
     - -3.30
   * - 35 less 30 ps setup uncertainty
     - 5.00
     - 5.00
     - 5.00
     - 5.00
   * - Derate ``0.05 (D + C')``
     - 4.54
     - 4.52
     - 4.67
     - 4.67
   * - Early pin loads ``C - C'``
     - 2.39
     - 2.26
     - 2.86
     - 2.83
   * - Upper end of the window
     - -1.93
     - -1.78
     - -2.52
     - -2.50
   * - Setup margin
     - 2.95
     - 2.44
     - 1.11
     - 0.80
   * - Hold side, earliest bit
     - c0_data[8] rise
     - c1_data[8] rise
     - f0_data[14] rise
     - f1_data[14] rise
   * - ``D``, ``D'``
     - 42.48, 41.26
     - 42.51, 41.29
     - 43.52, 42.21
     - 43.39, 42.07
   * - Offset ``s = D - C``
     - -6.53
     - -5.96
     - -6.39
     - -6.38
   * - -35 plus 8 ps hold uncertainty
     - -27.00
     - -27.00
     - -27.00
     - -27.00
   * - Derate ``0.05 (C + D')``
     - 4.51
     - 4.49
     - 4.61
     - 4.59
   * - Early pin loads ``D - D'``
     - 1.22
     - 1.22
     - 1.31
     - 1.32
   * - Lower end of the window
     - -21.27
     - -21.30
     - -21.08
     - -21.09
   * - Hold margin
     - 14.74
     - 15.34
     - 14.69
     - 14.70

The entries are rounded to 0.01 ps, so a sum done by hand can differ from the table by
0.01. At FF the window of a bit is about 18.6 ps wide and again centred near -12 ps, but
the offset is a difference of cell delays and shrinks with them, from about -11 ps at
SS to about -5 ps at FF. FF setup is therefore the smallest margin of the block (0.80 ps
in F1), while FF hold keeps 15 ps.

The plan's estimate of -18.7 to -3.3 ps at SS (DR9) took one unshared delay of 83 ps for both paths and counted
only the derate on it. It left out the early pin loads (4.5 to 5.9 ps on the setup side and 2.6 to
2.9 ps on the hold side at SS), the spread of the bits within a lane, and the fact that
the clock side is built 11 ps longer than the data side on purpose.

The sign-off command extracts the parasitics itself and times the same ports within
0.12 ps of the figures above (run F5, slack check):

.. list-table:: Lane margins at the ports, layout of runs F4 and F5 (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner, check
     - C0
     - C1
     - F0
     - F1
   * - SS setup, derivation / sign-off
     - 3.91 / 3.85
     - 3.16 / 3.27
     - 1.54 / 1.56
     - 1.17 / 1.28
   * - SS hold, derivation / sign-off
     - 4.29 / 4.40
     - 4.98 / 5.05
     - 3.78 / 3.73
     - 3.78 / 3.77
   * - TT setup / hold, sign-off
     - 3.06 / 11.19
     - 2.57 / 11.78
     - 1.17 / 10.99
     - 0.86 / 11.00
   * - FF setup, derivation / sign-off
     - 2.95 / 2.87
     - 2.44 / 2.45
     - 1.11 / 1.04
     - 0.80 / 0.73
   * - FF hold, derivation / sign-off
     - 14.74 / 14.79
     - 15.34 / 15.38
     - 14.69 / 14.66
     - 14.70 / 14.70

``make lane-paths`` writes this derivation for every bit from the routed, extracted
database at SS and FF, and stops when its sum does not give the timer's slack.

The four lane gates hang on the east leaves of the core tree. Their lane clocks therefore differ by the tree skew
between the lane regions, at most 80 ps, plus the difference between forwarding paths that are built alike, which
leaves 20 ps of the 100 ps limit between lane clocks to those paths. Our own script reports every bit's offset and the
spread of the lane clocks from the routed, extracted database at SS and FF.

Power grid and IR drop
----------------------

M1 and M2 carry the rails. Sparse straps on M5 to M7 connect the rails and the macros' M4 power pins to the main mesh on
M8 and M9. The block is fed from the package's bump array, with one 16 um bump per rail every 40 um in both directions
and VDD and VSS offset by half a pitch. That is one bump of each rail per 1,600 um2, about 13 per rail over the die.

The IR budget follows from the power estimate at TT:

- logic: about 15 mW (estimate)
- macros: 4 x 4 mW + 4 x 2.5 mW = 26 mW (assumed figures for the fakeram macros, not measured)
- current: 41 mW / 0.7 V = 59 mA on each rail
- limit: 2% of 0.7 V = 14 mV on VDD and on VSS

The grid from the bumps to the worst cell may therefore show at most 14 mV / 59 mA = 0.24 ohm on each rail, and a bump
carries about 4.5 mA on average. The west half draws about 30 mW because it holds all eight macros, so the M8 and M9
straps there are at least as dense as over the logic.

Measured on the routed netlist with the testbench's workload at TT (run F5, ``make units`` on the sign-off power
report), the block draws 67.1 mW rather than the planned 41 mW. The logic takes 18.5 mW, close to its estimate of
15 mW. The macros take 48.6 mW, because the sign-off power check adds the specification's assumed 26.0 mW to the
22.6 mW that the fakeram Liberty views already state for their reads and writes, so the macro share is an estimate
and likely high. The current is then 96 mA on each rail, and the grid above holds the drop to 1.0%.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit, routed netlist
     - Cells
     - Area (um2)
     - Power (mW)
   * - FIR (4 phases)
     - 13,816
     - 2,064
     - 5.51
   * - LMS engine
     - 23,787
     - 3,464
     - 4.42
   * - Clock trees
     - 321
     - 61
     - 3.39
   * - Coarse-code units (4)
     - 1,416
     - 257
     - 1.29
   * - Coefficient bank
     - 3,642
     - 578
     - 1.10
   * - Lane outputs (4)
     - 715
     - 124
     - 0.92
   * - Capture
     - 1,027
     - 168
     - 0.80
   * - Coarse delay
     - 469
     - 95
     - 0.37
   * - Port logic, register file, AHB side, wrappers and scan enable tree
     - 3,304
     - 385
     - 0.73
   * - Standard cells
     - 48,497
     - 7,194
     - 18.55
   * - Macros, as their Liberty views state
     - 8
     - 4,128
     - 22.58
   * - Macros, the specification's assumed figures
     -
     -
     - 26.00
   * - Block
     -
     -
     - 67.13

The cells added in layout (hold and repair buffers) are counted with the unit whose registers they feed, the same rule
as for the frozen netlist's units.

As built, a macro grid on M5 at a 2.16 um pitch joins every macro's M4 supply pins to M6, the core's M5 straps stand
5.4 um apart, M6 straps 5.4 um and M7 straps 10.8 um, and M8 and M9 carry straps of 1.6 um every 8 um over the whole
die, macros included. A 16 um pad therefore sits over two M9 straps of its rail. The M6 to M7 vias use a cut pitch of
0.078 um and the M8 to M9 vias 0.114 um, as the kit's rules need.

A bump modelled as one source point crowds its current into a single node, and at this density that alone is estimated
at a drop of 2 to 2.6% (DR12). The IR analysis therefore feeds each bump as points on every M9 strap under its 16 um
pad, which is where the pad meets the mesh. The sign-off IR run takes the power of the testbench's workload, not the
estimate above, which only sizes the grid. The 2% is DCAL's share, from the bump pads to the cells, and the package and
the chip add their own drop (*DCAL integration notes*, section Power).

Scan
----

Every flop outside the macros is a scan flop on one of 16 chains, balanced to within one flop, from scan_in on the
north edge to scan_out on the south edge. The flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement, so each chain runs north to south through its own slice of the
die. A chain's length is the netlist's flop count divided by 16. For example, 7,200 flops would give chains of 450, and
one load would take 4.5 us at 100 MHz.

In ``shift`` both trees run from scan_clk, but the hclk tree is far shorter than the core_clk tree. A chain that passes
from one tree to the other gets a lockup latch, which holds the bit for half a cycle and absorbs the difference in
insertion delay. Synchronizer stages are stitched in order, so a first stage drives only its second stage, on the data
and the scan input, and no chain ends on a first stage, which would then also drive a scan_out pin. Clock gates take
scan_en as their test enable and are open during shift. scan_in and scan_out have 4 ns of input and output delay on the
10 ns scan_clk.

Timing budget
-------------

At SS an LVT scan flop's clock-to-output is 70 to 80 ps and its setup about 25 ps, and the setup uncertainty is 30 ps.
Sign-off times with 5% OCV on cells and nets. A stage between distant regions also pays up to 80 ps of skew and about
30 ps of clock OCV, 5% of roughly 300 ps of unshared clock path on each side. Inside one region we assume that the
branches split about 150 ps above the flops, which gives about 20 ps of skew and 15 ps of clock OCV.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term (ps)
     - Between regions
     - Inside a region
   * - Period
     - 1,000
     - 1,000
   * - Clock to output at SS
     - -80
     - -80
   * - Setup
     - -25
     - -25
   * - Setup uncertainty
     - -30
     - -30
   * - Skew
     - -80
     - -20
   * - Clock OCV
     - -30
     - -15
   * - Left before the data path's derate
     - 755
     - 830
   * - Left for logic and wire after the 5% late derate (divide by 1.05)
     - about 720
     - about 790

An earlier budget took the clock-to-output at TT and left out skew and clock OCV, which gave 845 ps. A stage filled
to it misses setup at SS by 50 to 126 ps, depending on the distance it covers (DR10). The stages use the budgets as
follows:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Stage
     - Path
     - Budget
   * - 1
     - input register to the table address
     - between regions, with the macro's 55 ps setup in place of 25 ps: about 690 ps
   * - 2
     - table read to the level register
     - the 240 ps read and a short wire in the channel
   * - 3
     - level register to residual and code
     - between regions, 720 ps
   * - 4
     - residual to FIR 1
     - between regions, 720 ps. The stage only carries, because the residual then fans out to the Booth selects of all
       four phases.
   * - 5 to 7
     - FIR 2 to FIR 4
     - inside the centre, 790 ps
   * - 8, 9
     - FIR 4 to transport, transport to launch
     - between regions, 720 ps each, for about 90 um of wire from the centre to the lane regions

Port budgets count from the mean clock arrival at the port registers, so the input register's insertion delay does
not enter them, and the tree must bring those registers close to that mean.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Term (ps)
     - Samples
     - Observation
   * - Period
     - 1,000
     - 1,000
   * - Input delay
     - -450
     - -550
   * - Setup uncertainty
     - -30
     - -30
   * - Setup
     - -25
     - -25
   * - OCV
     - -25
     - -25
   * - Left from pin to input register
     - 470
     - 370

The input registers stand within 20 um of their pins, so a port buffer and a short wire use only a small part of
these budgets. The AHB ports have 1.6 ns of input and output delay on the 4 ns hclk, which leaves over 2 ns inside the
block on each side. Paths between hclk and core_clk are held to one core_clk period, which keeps the skew across a bus
of the bridge below the delay of its synchronizer.

ECO 1: saturation flags
-----------------------

Release 1.1 adds the register SAT (0x0024), which tells firmware that a residual of an input lane was saturated to
14 bits, so that a capture taken meanwhile can be thrown away (*DCAL interface*, section Saturation flags). It came
as an ECO on the routed database of release 1.0, and *DCAL ECO 1 plan* gives the change cell by cell.

Each coarse-code unit marks a saturated stage-3 residual in a new flop, ``sat_s3``, beside its ``res_s3`` flops in
the middle band. The register file holds the four flags. It takes lane ``p``'s flag from unit ``(p + D) mod 4``,
because unit ``j`` converts lane ``(j - D) mod 4``, clears a flag on a write of 1 to SAT, lets a saturation in the
same cycle win, and shows the flags only on a read of 0x0024. The flag is a cycle behind ``res_s3``, so a write
performed in input cycle ``w`` clears the samples up to ``w - 5``.

The ECO adds 58 cells (8 scan flops and 50 gates, 8.0 um2) to the 48,497 of release 1.0, moves or removes none, and
routes 119 nets again. Its new paths have time to spare at SS, as run X3 measured on the routed, extracted layout:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint (func)
     - Setup at SS, 1.0 (ps)
     - Setup at SS, 1.1 (ps)
     - Hold at FF, 1.1 (ps)
   * - ``sat_s3`` (subtractor to flag)
     - new
     - +130.5
     - +32.5
   * - ``sat`` (select, set and clear)
     - new
     - +452.7
     - +39.4
   * - ``res_s3``, whose subtractor nets gained a load
     - +125.7
     - +115.1
     - +60.1
   * - ``rsp_rdata``, behind one more OR gate
     - +146.6
     - +104.4
     - +27.7
   * - ``rsp_error``, behind one more AND gate
     - +354.7
     - +287.8
     - +53.6

The block's worst setup and hold slacks, at the lane ports, did not move (+0.7 ps and +3.7 ps).

Speed grade 1100
----------------

Release 1.2 is the same function at 1.1 GHz: core_clk and the four lane clocks at 0.909 ns, for a channel of
4.4 GS/s. It takes release 1.1's RTL as it is, and is synthesized and laid out afresh on the outline, pins, macro
places, grid and lane forwarding structure of release 1.0. Every other target stays, the west and AHB port budgets
as the same absolute figures. The functional constraints take the period from the configuration
(``DCAL_CORE_PERIOD_PS``), and so do the one-period bounds of the core reset and the crossings. The stage budget
between regions drops from about 720 to about 632 ps, and the west input budgets from 470 and 370 to 379 and 279 ps.
*DCAL speed grade 1100 plan* re-budgets each path class and gives what the layout showed.

Verification
------------

The bit-exact model in ``model/`` defines every output cycle of the lanes, the register images, the captures and the
LMS update from the sections Arithmetic and Pipeline. The self-checking testbench (``tb/``, which its README
describes) drives the block as the waveform core, the observation receiver and the AHB master, and compares every lane
cycle, every transfer and every register read with the model and with the rules of *DCAL interface*. Its twelve runs
are the sign-off command's bench, and the command also runs them on the synthesized and the routed netlists and uses
them for coverage and mutants. ECO 1 and the 1100 grade add three runs of their own on SAT, which count for coverage
and mutants. The benches of the low-power RTL (the revision, the derivative and ECO 2) end the run ``lms`` with 24
carry-fold passes that leave one tap's low-half carry alone to fold after a pass (*DCAL low-power revision plan*).

The testbench takes any core_clk period of whole picoseconds from 0.55 to 1.5 ns, with hclk at 4.0 ns plus a drift of
at most 36 ps and scan_clk at 10 ns, and simulates it exactly. Releases 1.0 and 1.1 run it at 1.0 ns and the 1100
grade at 0.909 ns. Every run of both benches passes at every period of that range in steps of 5 ps (``make
bench-periods``). Every delay of the bench follows the clock of the inputs it drives, as a fraction of the core_clk
period, a time after an hclk edge or a count of cycles, and the ratio of core_clk to hclk cycles is computed from both
periods wherever a check needs it. Checks that need several AHB transfers before a frame boundary take the length of
a transfer from the run itself. At 1.0 ns every run drives and sees the ports exactly as the testbench of
release 1.1 did (``make bench-trace``).

The design file's runs place their capture and calibration requests far from the LMS commit at 1.0 ns, the nearest
61 input cycles before it. A directed run (``tests/commit/dcal_commit_tb.sv``), a top module of its own on the
testbench's classes, places CMD.CALIBRATE and CMD.CAPTURE writes at every distance ``k - c`` from -8 to 4 input
cycles and at -16, -32 and -60, each in an LMS pass of its own. Here ``k`` is the input cycle in which the write is
performed and ``c`` the commit's (*DCAL interface*, section Requests that meet), and the bench's own check holds the
answer to ERROR for ``k < c`` and OKAY for ``k > c``, with either at ``k = c``. At exactly 4.0 ns every hclk edge
meets core_clk at the same point and the bench releases the core reset on a core_clk edge timed from hclk, so a run
without drift reaches one residue of ``k - c`` modulo four, and two over all phases. We therefore run each RTL with
hclk drifting 4 ps a period, up from 0.371 ns and down from 0.629 ns. Before each calibration the run picks the
capture frame and the hclk edge that reach a distance still missing, skips edges in the 50 ps band of DR37, and reads
FRAME right after the request to check the placement against the design. ``make commit-run`` runs release 1.0's RTL
and bench and ECO 2's and writes the table of answers by distance. ``make commit-run-test`` shows the run failing on
a register file that takes requests up to 30 cycles before the commit.

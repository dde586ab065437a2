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
document *DCAL interface*, and the faults found in the plan are listed in *DCAL design review* (DR1 to DR16).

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
so that the synchronized copy is low on at least one edge. A transfer is handed to the bridge only once the synchronized
copy shows that the pin was still high one hclk edge after the data phase, because a master in reset may already drive
hwdata to 0 (DR15).

Every flop has a synchronous reset or none, because ASAP7 has no scan flop with an asynchronous reset, and the clocks
run during reset. The coarse delay line and the coarse launch flops reset to code 0x80, midscale, and the fine lanes to
0 (DR8). The macros are not reset. What a reset of one domain alone does, and what the first access after it sees, is
given in *DCAL interface*, section Resets.

Units
-----

Each unit is a module in its own file. ``TAPS`` is a parameter, planned at 6 and allowed from 4 to 8, and it is set once
at the first synthesis to bring the cell count nearest 50,000. The cell counts below are the plan's estimates for
``TAPS = 6``. The full design was synthesized at ``TAPS`` 6, 7 and 8 with the synthesis settings that the layout
uses (no full-adder cells, see the run records): 43,886, 50,411 and 56,739 cells, macros included, before scan and
layout. Placement, the clock tree and repair add 6,000 to 8,000 cells, so ``TAPS = 6`` comes nearest 50,000, and it is
the value built.

.. list-table::
   :header-rows: 1
   :widths: 22 24 42 12

   * - Unit
     - Module
     - Function
     - Cells
   * - Coarse-code units (4)
     - dcal_coarse_unit
     - code select for each table, table read, residual ``x - L``, saturation to 14 bits
     - 2,400
   * - Coarse delay
     - dcal_coarse_delay
     - delay of the 32 code bits by ``D`` samples
     - 1,500
   * - FIR (4 phases)
     - dcal_fir, dcal_fir_phase
     - Booth partial products of all taps of one phase, with the offset and rounding rows, in one compressor tree, then
       one carry-propagate adder and saturation to 14 bits
     - 16,000
   * - Coefficient bank
     - dcal_coef_bank
     - active set (4 x TAPS taps and 4 offsets, 12 bits), shadow set (the same values at 20 bits), frame counter, swap
     - 2,400
   * - Capture
     - dcal_capture
     - 512 observation words with obs_valid, 512 residual words, lag CAP_LAG
     - 1,500
   * - LMS engine
     - dcal_lms
     - one capture word per cycle, 4 x TAPS products and 4 offset sums into 35-bit accumulators, shift, saturating
       write of the shadow set, commit
     - 14,000
   * - Lane outputs (4)
     - dcal_lane_out
     - transport stage, launch flops, lane clock gate, forwarding gate
     - 1,200
   * - AHB front end and bridge
     - dcal_ahb_slave, dcal_cdc_bridge
     - AHB-Lite slave on hclk, four-phase request and acknowledge into core_clk
     - 1,200
   * - Register file
     - dcal_regs
     - control and status, table, coefficient and capture windows, on core_clk
     - 2,500
   * - Wrappers
     - dcal_sram_256x32, dcal_sram_256x64, dcal_clk_gate, dcal_clk_mux, dcal_clk_fwd, dcal_sync, dcal_rst_sync
     - kit cells and macros
     - 100
   * - Added in layout
     -
     - clock tree, hold and repair buffers
     - 8,000

The total is about 50,800. The coefficient bank grew from the planned 2,000 cells when the shadow values gained their
8 fraction bits (DR13), which adds 4 x (TAPS + 1) x 8 = 224 flops and their write enables.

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

Behind the lane gate the data passes the launch flop and a port buffer, and the clock passes the forwarding gate and a
port buffer. Let ``a`` be the delay of either unshared path and ``s`` the offset, the data's arrival at its pin less the
arrival of the dac_ck falling edge that comes from the same core_clk edge. The limit is 35 ps either way. The setup
check takes late data and an early clock, each 5% off by OCV, and adds 30 ps of uncertainty. The hold check takes early
data and a late clock and adds 8 ps:

   ``s + 0.10 a + 30 <= 35`` and ``s - 0.10 a - 8 >= -35``, so ``-27 + 0.10 a <= s <= 5 - 0.10 a``

The window is centred on -11 ps, it is ``32 - 0.20 a`` wide, and it closes at ``a = 160`` ps (DR9).

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Lane cells
     - ``a`` at SS
     - Window at SS
     - Window at FF
   * - LVT
     - 120 ps
     - -15 to -7 ps
     -
   * - SLVT launch flops (SDFHx1), BUFx6f port buffers on data and clock
     - 83 ps
     - -18.7 to -3.3 ps
     - -21 to -1 ps (``a`` about 60 ps)

With LVT cells a perfectly matched lane (``s = 0``) fails by 7 ps on every bit. The lane cells are therefore SLVT,
every launch flop drives the same load, and the clock side is built about 11 ps slower than the data at SS, in the
middle of the window. If the offset scales with the cell delays, it is about -8 ps at FF, still well inside. The
forwarded clocks keep the 30 and 8 ps of uncertainty of the other clocks. The lanes use about 200 SLVT cells, far below
the limit of 35% of the block.

As built, each lane bit is an SDFHx4 SLVT launch flop, an INVx2 SLVT and a BUFx6f SLVT port buffer in the row of its
pin, and the scan path leaves each launch flop through a small buffer of its own, so every launch flop drives the same
load. The lane gate is an ICGx8DC SLVT beside the lane's dac_ck pin, and the forwarded clock passes the NOR2 forwarding
gate, three BUFx2 SLVT and a BUFx6f SLVT. The gate's hold input has a buffer of its own, because the timer gives the
gate's output the slower of its two input edges. The measured window is narrower than the estimate above, 6 to 9 ps at
SS, because the early analysis also takes the smallest pin capacitances and rising and falling data edges differ. One
delay buffer moves a lane clock by about 16 ps, so the clock side is set by the length of the delay chain and the
offsets land at about -11 ps at SS and -5 ps at FF (run records, first full pass).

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

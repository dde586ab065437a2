DCAL 2:1 derivative plan
========================

The 2:1 derivative is the low-power revision (release 1.4) in a slot of 2:1 instead of 3:2. Its outline is 207.36 x
103.68 um with west and east as the short edges, against release 1.0's 179.28 x 119.52 um. It keeps the revision's
function, clock gates, constraints, pin names, edges and pin order, and every target of the revision, power included
(at most 64.4 mW in the testbench's workload). It also takes the fix of DR24, so that no sample from before a core
reset leaves on the lanes. It is configuration ``dcal_2to1`` and becomes release 1.5.

The area is close to the released one (21,499 against 21,428 um2), but the long axis grows by 28 um and the short
edges shrink by 16 um. Every sample therefore crosses 28 um more in the same ten cycles, and two rows of 42 um macros
that overlap in x now leave only about 15 um of core between them. In release 1.0 that band was 31 um high and carried
the coarse-code units, the residual and its history from the tables towards the FIR. Here we design the floorplan
again from the data flow so that no west-to-east flow has to pass such a channel.

Outline, core and rows
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Derivative
     - Release 1.4
   * - Die (um)
     - 207.36 x 103.68
     - 179.28 x 119.52
   * - Core, 2.16 um margin (um)
     - 203.04 x 99.36
     - 174.96 x 115.20
   * - Core area (um2)
     - 20,174
     - 20,155
   * - Rows of 0.27 um, sites of 0.054 um
     - 368, 3,760
     - 426, 3,240
   * - Starting utilization, 1.4's synthesized area
     - 52.4%
     - 52.5%

The margin stays 2.16 um, so the core height is a whole number of rows and the width a whole number of sites. The
revision's synthesized netlist has 6,365 um2 of cells and 4,213 um2 of macros, 10,578 um2 in all, which fills the
new core to 52.4%. The DR24 fix adds four flops and a hold term on the reset of each lane's transport stage. Run T1's
synthesis came to 6,368 um2 of cells, 52.5% of the core, within 1% of the specification's 53%. The outline is the
specification's and is not derived from the area, so the flow's outline step only checks the starting utilization.

Macro places
------------

The eight macros stay in two rows of pin-facing pairs with a 14 um channel in each pair, as the specification gives
for release 1.0. The table row is 62.6 um long and the capture row 96.0 um. What changes is where the rows stand.

Placed as in release 1.0, the table row against the north edge and the capture row against the south edge would both
start at the 16 um west strip. They would then overlap from x = 18 to 81 um and leave 15.2 um of core between them (13.1
um of rows once both halos are taken off). The coarse-code units (270 um2), the residual and its history, the AHB front
end and register file (310 um2), the observation write data and the LMS engine's reads of the observation capture would
all have to share that band, and the residual of the west table pair would cross 50 um of it to reach the FIR.

We therefore stagger the rows so that they do not overlap in x:

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 34

   * - Row
     - Place
     - x (um)
     - Why there
   * - Capture row
     - against the south edge, from the west strip
     - 18.2 to 114.2
     - the observation pins are at the south end of the west edge, so the observation register and the obs pair
       (u_cap_obs0, u_cap_obs1) are within 40 um of them; the LMS engine stands directly north of the row and reads
       both captures through the channels, which open to the north
   * - Table row
     - against the north edge, east of the capture row
     - 116.2 to 178.8
     - the coarse-code units sit under it and the FIR south-east of it, so the residual goes from the tables straight
       into the FIR and on to the lanes, and 26.4 um remain east of the row for the C0 and C1 lane regions

The capture row is placed first, at the first site east of the strip, with the observation pair west of the residual
pair. The table row starts at the first site 2 um east of the capture row's east end. Both rows use the released
orientations: the west macro of each pair in MY (tables) or R180 (captures), the east one in R0 or MX, so that the
read data of both rows faces the middle of the core.

This leaves four cell regions. The table gives each region's rows outside the macros' halos and what it must hold,
as release 1.4's routed cells (REL7, layout buffers included) at the placement density of 0.62:

.. list-table::
   :header-rows: 1
   :widths: 20 26 12 30 12

   * - Region
     - Place
     - Rows (um2)
     - Contents
     - Need (um2)
   * - West strip
     - x 2 to 18, full height
     - 1,590
     - sample and observation input registers, AHB front end, bridge, register file, hclk tree
     - 730
   * - North-west
     - north of the capture row, west of the table row, with the capture channels that open into it
     - 6,240
     - LMS engine, capture unit
     - 6,000
   * - South-east
     - south of the table row, east of the capture row, with the table channels that open into it
     - 5,840
     - coarse-code units, coarse delay, FIR, coefficient bank
     - 4,830
   * - East strip
     - east of the table row
     - 1,050
     - transport and launch stages of C0 and C1
     - 200

The LMS engine is 48.5% of the routed cell area (3,529 of 7,282 um2), so it gets the largest region, next to both
captures. Its region is the fullest, at about 0.60 with the capture unit, so the register file and the bridge are
counted in the west strip beside the AHB front end, or where the LMS and FIR regions meet, and not in the LMS
engine's room. The coefficient bank sits where the LMS
and FIR regions meet, around x = 110 to 140 um, because its shadow set faces the LMS engine and its active set fans
out to every FIR tap. We give the placer no region constraints. The plan is judged at the first placement by where
each unit's registers land and by the density map.

The LMS product gate's enable compares the 1,450 product bits with the zero-digit value, about 420 cells. Its inputs
are the product registers' next values and its output goes to one gate, so the placer puts the comparison among the
product registers in the north-west region, and the gate stands beside its group in the same region. The run record
gives the distance between the gate and the comparison's cells from the layout.

Pins
----

The pin names, their edges and their order along each edge are release 1.0's, and a [frozen] pin_order check holds
them to the released routed DEF. Positions and pitch are new:

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Edge
     - Layer
     - Positions
     - Reason
   * - West
     - M4
     - 206 pins from y = 3.2 to 101.7 um at 0.461 um, samples (65, y 72 to 102), AHB (92, y 28 to 70), observation
       (49, y 3 to 25), 2 um between groups
     - each group faces what it feeds: the samples face the north-west, the AHB pins the middle and the observation
       pins the obs pair of the capture row
   * - East
     - M4
     - each lane in its quarter of the edge (25.92 um), at 0.48 um, dac_ck in the middle of its data bits
     - the launch flops stand in the rows of their pins, as in release 1.0
   * - North
     - M5
     - core_clk and core_rst_n at the middle, scan_clk, scan_mode and scan_en 1 um apart west of them, scan_in one
       per 12.96 um from west to east
     - the tree's root stays at the middle of the north edge
   * - South
     - M5
     - scan_out under their chains, one per 12.96 um
     -

In release 1.0 the observation pins had to stand north of the capture row, so the west pins shared 71 um of edge at
0.33 um. Here the capture row has no table row above it on the west side, so the observation pins sit beside it and
the west pins spread over the whole edge at 0.46 um, which is wider than before although the edge is shorter. The
layers stay M4 on the short edges and M5 on the long ones, the lowest layers that run along each edge above the cells'
own M1 to M3.

Stages along the long axis
--------------------------

The pipeline keeps its nine register stages from the input register to the launch flop and its latency of 9 or 10
cycles by input lane. The extra 28 um is spent where a stage has little logic. A sample takes this path (x in um):

.. list-table::
   :header-rows: 1
   :widths: 20 28 18 34

   * - Stage
     - Register
     - x (um)
     - What the stage crosses
   * - 0
     - input register
     - 2 to 18
     - the pin and the input delay of 450 ps
   * - 0 to 1
     - macro address, sample copy x_s1
     - 120 to 175
     - up to 200 um of wire through the north-west region and around the table row, and the lane select
   * - 2
     - level at the macro pins, x_s2
     - table channels
     - the macro read
   * - 3
     - residual, code
     - 116 to 180, under the tables
     - subtract and saturate
   * - 4 to 7
     - FIR history and phases, coarse delay
     - 116 to 195
     - the FIR's products and adder trees
   * - 8
     - transport
     - 180 to 200
     - up to 40 um to the lane region
   * - 9
     - launch
     - east edge
     - the lane's port buffers

In release 1.0 the sample crossed the long axis mostly after the FIR. Here it crosses it in the first stage, which
holds only the lane select: a 16-bit four-to-one multiplexer and the address register of the macro. The longest
route, from an input register at the north-west corner to the pins of the east table pair, is about 200 um. With
about 1 ps per um of buffered wire at SS this costs about 200 ps, which with 50 ps of clock to output, 60 ps for the
select and 55 ps of derated address setup leaves about 600 ps of the 970 ps that the uncertainty leaves. Every later stage is
shorter than its release 1.0 counterpart. The capture side has two one-cycle hops: the observation register to the obs
pair's write pins (20 to 40 um), and the residual history at stage 4 to the residual pair's write pins through the
register ref_in (40 to 70 um).

As laid out (run T1), the placer moved the input registers to x = 95 to 108 um, beside the west end of the table row,
where their loads stand. The pins reach them through about 100 um of M4 within the input budget (+219 ps of setup slack
at SS), and stage 0 to 1 is short. The transport stage stands beside the lanes, so stage 7 to 8 carries about 50 um.

Clocks
------

core_clk enters at the middle of the north edge, x = 103.7 um, and its tree keeps release 1.4's settings: LVT buffers,
a skew bound of 60 ps in the tree builder, clock wires on M5 to M7 with double width and spacing, and the six clock gates
of release 1.4 beside their groups. The farthest sinks, in the two southern corners, are 101.5 + 101.5 = 203 um of
wire from the root, against 87.5 + 117.4 = 205 um in release 1.0, so the insertion delay should not exceed release
1.4's 285 ps at SS (limit 350 ps) and the skew should stay near its 32 ps (limit 80 ps).

Each lane keeps its gate, launch flops, inverters, port buffers, forwarding gate and delay line in the rows of its
pins. The lane regions are 25.9 um high against 29.9 um before, and every lane group is shorter than its region, so
the structure and its delays stay those of release 1.4. We expect offsets of about -13 to -10 ps at SS and -7 to -3 ps
at FF against the window of plus or minus 35 ps, and a lane clock spread of a few ps against the 100 ps limit. The
lane gates stand at y = 89, 63, 37 and 11 um, 78 um apart at most, closer than before.

Power grid and IR drop
----------------------

The grid is release 1.0's, laid over the new die: M1 and M2 rails, M5 straps at 5.4 um, M6 at 5.4 um, M7 at 10.8 um,
M8 and M9 straps of 1.6 um every 8 um, and each macro's own M5 straps at 2.16 um. The IR analysis keeps the bump
array of 16 um bumps every 40 um from (10, 10) um, with VSS offset by half a pitch. Over this die it gives 15 VDD bumps
(five columns, three rows) and 10 VSS bumps (five columns, two rows), against 15 and 12 before.

The load is release 1.4's, 62 mW in the workload. With 10 VSS bumps each carries about 8.9 mA against 7.4 mA, so the
VSS drop should rise by about a fifth from release 1.4's 0.99%, to about 1.2%, under the 2% limit. The macros'
assumed 26 mW is now split between the south-west (captures, 16 mW) and the north-east (tables, 10 mW) instead of
standing in the west half, which lowers the worst local drop. These are estimates on the macros' assumed power. The
sign-off IR run with the bump file generated from the routed DEF gives the figure.

DR24 fix
--------

After a core reset the lanes must drive the idle codes (0x80 on the coarse lanes, 0 on the fine lanes) until the
first sample taken after the reset reaches them, whatever the reset's length. In releases 1.0 to 1.4 the stage-3 code
and residual registers and the FIR's stages 5 to 7 have no reset, so after a synchronized reset of one to three cycles
the samples that were in them still reach the lanes. From four cycles on, stage 7 traces back to a stage-4 word that
the reset cleared. The saturation flags and the stage-0 to stage-2 enable marks do have a reset, so a sample from
before the reset cannot set SAT after it.

The fix is a three-bit counter and a hold flop, which the core reset clears and sets, and which count the first eight
edges after the reset. While the hold is set, the transport stage of every lane loads the lane's reset code in place
of stage 7. The first word that carries a sample taken after the reset, output cycle 9, is the first one the launch
flops take. The launch flops, their clock and the lane timing window are untouched. The four flops run on core_clk
behind no gate and are on the scan chains like every flop.

The patch applies to the revision's gated RTL in a copy that make builds.

The derivative's bench adds the run ``reset_hold``. It keeps samples valid in every cycle with ENABLE on, with codes
that are never 0x80 and more than a third of the residuals saturating, and applies core resets of 1, 2, 3, 4, 5, 8
and 12 synchronized cycles: in steady state at D = 38 and 44, after 1 to 12 input cycles of traffic, while the lanes
still hold for an earlier reset, and around a swap at a frame boundary. core_rst_n falls an eighth of a period after
a falling core_clk edge and rises whole periods later, so exactly that many rising edges take it low, and the run stops
unless the bench's own copy of the synchronizer held its second flop low for exactly the cycles asked for. Every lane
word must be 0x80 and 0 from two cycles after the synchronized reset to output cycle 8, and the model's from output
cycle 9. A word that differs prints a ``MISMATCH`` line with the output cycle and the reset's length, and says when it
is made of samples taken before the reset. The design file holds the sign-off's limit of twelve runs, so
``reset_hold`` is one of the configuration's extra runs, beside the three SAT runs of ECO 1. The sign-off judges a
release by the design file's runs alone, so the patch also changes the run ``resets``: its core resets of one and two
cycles under saturating traffic, which left the lanes unchecked for 16 cycles, become resets of one, two and three
cycles with every lane compared with the model throughout. The derivative's bench is the locked testbench
with the ECO patch and a patch of its own, which adds a run of one- and two-cycle and longer resets at several fill
states of the pipeline under saturating traffic and compares every lane with the idle codes until output cycle 9 and
with the model after it, with synchronized resets of exactly one, two, three and four cycles and longer. That run
fails on release 1.4's RTL and passes on the derivative's.

A COARSE_DELAY write can make a short hold visible. Both ``reset_hold`` and ``resets`` therefore meet one- and
two-cycle resets with a COARSE_DELAY write that the front end hands to the bridge in the last cycle of the reset or
in one of the first five cycles after it, while every lane carries live codes. The bench places the reset from the
write's address phase, since the hand-over comes on the fourth hclk edge after it, and stops the run when the
hand-over falls in another cycle than planned or a write handed over after the reset was not made. A write handed
over in the first cycle after the reset is performed on the fourth edge after it, so a delay of 41 to 44 is in force
while the delay line still holds the stage 3 codes of the last samples taken before the reset. A hold of six edges
then lets one of them out on the coarse lanes in output cycle 7. ``reset_hold`` writes D = 44, 43, 42, 41, 40 and 36,
and ``resets``, which the sign-off also judges at a release, writes 44. ``make dcal_2to1-hold-delay-test`` shows
both runs failing on a hold of six edges.

ENABLE is 0 after a reset, so every sample until the first AHB write that sets it enters as code 0x80 with residual
0. A write whose address phase comes after the reset cannot land before about the eleventh edge, but one already in
flight at the reset lands on the third or fourth. The ports therefore show the idle codes for any hold of seven to
about eleven edges, and a bench that sees only the ports cannot tell a hold of eight from one of seven or nine. A hold of six edges shows only through a COARSE_DELAY write as above. We check the counter
itself in our own bench build, with a check bound to it that the sign-off bench may not carry, and in the four-state
reset run. The proof synthesizes the
derivative's RTL with the counter replaced by a stub that keeps the hold released, and proves that netlist equal to
release 1.4's RTL, and the derivative's own netlist equal to its RTL. Together they show that the fix changes the
design only where it holds the lanes.

Findings carried from release 1.4
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Finding
     - In the derivative
   * - Worst hold at FF inside the block, +4.7 ps into a capture macro's write data (typical-only view)
     - The write data paths change: the observation register stands in the west strip in front of the obs pair, and
       the residual register between the FIR's history and the residual pair. The run record gives the worst FF hold
       at the capture macros' data pins beside release 1.4's.
   * - The LMS product gate's enable is a comparison of 1,450 bits (about 420 cells)
     - The gates stay as they are. The comparison and the gate share the LMS engine's region, and the run record gives
       the distance from the gate to the comparison's cells.
   * - Lane ports +0.5 ps setup at FF and +3.4 ps hold at SS
     - The lane structure is unchanged, so the margins should stay near these. The run record gives them beside 1.4's.

What is checked
---------------

The floorplan check in CI holds the placed design to this plan: the 2:1 outline, the two staggered rows and their
order, pin sides, layers and order, pin-facing channels, keep-outs, macro orientation, scan chains and routing layers.
The layout is judged at placement and global route before detailed routing, and the run record of the derivative
(*DCAL 2:1 derivative runs*) gives its figures beside release 1.4's.

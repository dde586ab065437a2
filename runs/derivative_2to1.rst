2:1 derivative: run T1
======================

The derivative is release 1.4's gated RTL with the lane hold of DR24, synthesized and laid out at 1.0 ns in the 2:1
outline of 207.36 x 103.68 um (*DCAL 2:1 derivative plan*). One layout run, T1, decided it: the first floorplan met
every target, so no second floorplan and no flow setting change was needed.

T1: the staggered floorplan
---------------------------

T1 ran the derivative's synthesis (44,796 cells, 201 more than release 1.4, for the hold and the transport stages'
hold term) and the flow with release 1.4's settings and the derivative's outline, macro rows and pins, from floorplan
to GDS in about six minutes on 8 threads. The outline step found 52.5% starting utilization. The floorplan put the
capture row at x = 18.20 to 114.19 um and the table row at 116.21 to 178.84 um.

The plan was judged at placement before the clock tree. The placement check gave +33.1 ps on core_clk (release 1.4:
+23.1 ps) and the floorplan check passed all 60 items. Counting each unit's registers by region of the plan in the
placed DEF:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Unit
     - Registers
     - Where they stood
   * - LMS engine
     - 2,556
     - 2,101 north-west, 283 in the west strip, 48 south-east, the rest between
   * - FIR
     - 870
     - 746 south-east, 105 in the east strip
   * - Coefficient bank
     - 901
     - 886 south-east, x 138 to 170 um
   * - Coarse-code units
     - 436
     - in the table channels and west of the table row, x 102 to 161 um
   * - Coarse delay
     - 192
     - in the east table channel and east of the row, x 159 to 182 um
   * - Register file, bridge
     - 174
     - where the LMS and FIR regions meet, x 101 to 137 um, not in the west strip

Global routing found no overflow (20.6% of the routing resource used, the tightest spot at 96% of what detailed
routing can fill, at the west end of the capture row's top). The post-route stage found every scene within its margins
and kept the routed design:

::

    ECO before: WC 114.0 24.8 BC 316.2 9.2 shift_WC 948.3 25.6 shift_BC 971.9 9.7, slew and capacitance violations 0

The first whole sign-off passed 29 checks and failed one, the record, because the run record had no row for the
derivative yet:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dcal_2to1: run once with --record, and commit it
    SIGNOFF FAIL dcal_2to1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record row was written by the next run with ``--record`` on the same database.

What the outline cost
---------------------

The derivative's figures from T1's sign-off run beside release 1.4's from REL7. Slacks by class come from
``make dcal_2to1-slack-classes``, stage positions from ``make dcal_2to1-stage-spans`` and the enable cone from
``make dcal_2to1-gate-cone``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 1.4 (REL7)
     - 1.5 (T1)
   * - Setup at SS: registers, input ports, macro pins, gate enables (ps)
     - +101.3, +191.3, +428.1, +167.0
     - +126.7, +219.3, +424.6, +188.4
   * - Hold at SS: registers, input ports, macro pins, gate enables (ps)
     - +23.9, +29.4, +56.9, +141.8
     - +26.6, +26.8, +70.4, +149.4
   * - Setup at FF: registers, input ports, macro pins, gate enables (ps)
     - +497.0, +299.4, +653.8, +526.7
     - +504.7, +316.5, +656.8, +528.3
   * - Hold at FF: registers, input ports, macro pins, gate enables (ps)
     - +7.6, +10.0, +4.7, +67.7
     - +9.0, +10.1, +11.6, +71.9
   * - Lane ports, setup and hold at SS (ps)
     - +1.2, +3.4
     - +2.4, +2.1
   * - Lane ports, setup and hold at FF (ps)
     - +0.5, +14.3
     - +1.9, +13.7
   * - Lane offsets at SS, at FF (ps)
     - -12.9 to -9.9, -6.8 to -3.1
     - -14.2 to -11.0, -7.5 to -4.4
   * - Lane clock spread at SS, at FF (ps)
     - 5.9, 3.6
     - 13.7, 8.5
   * - core_clk skew and insertion delay at SS (ps)
     - 31.7, 285.2
     - 27.5, 247.9
   * - core_clk skew and insertion delay at FF (ps)
     - 19.8, 168.3
     - 19.5, 147.3
   * - Static IR drop, VDD and VSS (%)
     - 0.99, 0.86
     - 0.88, 1.05
   * - Power in the workload at TT, standard cells (mW)
     - 61.89, 13.31
     - 61.88, 13.30
   * - Wire length, sign-off and global route (um)
     - 299,812, 387,262
     - 311,286, 399,368
   * - Cells after synthesis, placed cells, cell area (um2)
     - 44,595, 49,618, 7,282
     - 44,796, 49,879, 7,318
   * - Repair buffers, hold buffers
     - 1,834, 2,219
     - 1,678, 2,364
   * - Input register, transport stage, launch flops, median x (um)
     - 7.3, 150.5, 174.7
     - 101.7, 200.2, 202.8
   * - LMS product enable logic from its gate, median and farthest (um)
     - 46.7, 112.1
     - 37.6, 94.5
   * - Starting and placed utilization, SLVT share
     - 52.6%, 57.6%, 1.2%
     - 52.5%, 57.7%, 1.4%

The longer axis cost 3.8% of wire, 11,500 um, and no timing. The placer moved the 64 input registers from the west
strip to x = 95 to 108 um, beside the west end of the table row, because their loads (the table address multiplexers
and the sample copies) now stand there. A sample therefore crosses about 100 um of unbuffered M4 from its pin to the
input register inside the input budget, where the input ports still have +219 ps at SS, and the first stage that the
plan expected to carry the distance is short. The FIR output crosses about 50 um to the transport stage, which stands
beside the lanes. The worst register setup slack at SS grew by 25 ps.

The shorter east edge moved the C0 and C1 lane gates away from the F lanes' and from the tree's root: their dac_ck
falls 12 to 14 ps later at SS than the F lanes', so the lane clock spread grew from 5.9 to 13.7 ps against the 100 ps
limit. Within each lane nothing changed: the lane ports keep +1.9 ps of setup margin at FF and +2.1 ps of hold margin at
SS, against +0.5 and +3.4 ps in release 1.4. The tree itself is shorter, with 37 ps less insertion delay at SS,
because the farthest sinks are nearer the root than in the 3:2 outline.

The shorter west edge cost nothing measurable: with the observation pins beside the capture row, the 206 pins spread
at 0.461 um, wider than release 1.4's 0.33 um. The capture macros' write data, where release 1.4 had its worst hold at
FF (+4.7 ps), now has +12.7 ps, the worst macro pin is a table's write data from the bridge at +11.6 ps, and the worst
hold at FF inside the block is +9.0 ps into a sample copy's scan input.

The grid has 10 VSS bumps over this die against 12, and the worst VSS drop, 1.05%, is in the north band at (136.1,
100.4) um, in the table row's west channel, 30 um from the nearest VSS bump row, as the review expected. VDD drops 0.88%. Both are
estimates on the macros' assumed power and typical-only views.

The LMS product gate's enable logic (723 cells in its fan-in cone) stands a median 37.6 um from the gate, against 46.7
um in release 1.4, with the whole LMS engine in one region; its enable setup slack at SS is +188.4 ps.

Power by unit and kind in the workload at TT (``make dcal_2to1-power``: each layout's sign-off power, the
derivative's from T1 and release 1.4's from LP2, whose database REL7 rebuilt, with the clock pins from a second
analysis with only the clocks toggling), in mW:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 24 12 12

   * - Kind
     - 1.4
     - 1.5
     - Unit
     - 1.4
     - 1.5
   * - Clock tree
     - 1.894
     - 2.003
     - FIR
     - 5.585
     - 5.658
   * - Register clock pins
     - 3.047
     - 3.052
     - LMS engine
     - 2.027
     - 2.035
   * - Other sequential
     - 1.978
     - 1.941
     - Coarse-code units
     - 1.297
     - 1.130
   * - Combinational
     - 6.317
     - 6.230
     - Lane outputs
     - 0.912
     - 0.908
   * - Leakage
     - 0.077
     - 0.079
     - Capture
     - 0.839
     - 0.761
   * - Macros (assumed figures included)
     - 48.577
     - 48.574
     - Clock trees (layout)
     - 1.630
     - 1.744
   * - Total
     - 61.890
     - 61.879
     - Standard cells
     - 13.313
     - 13.305

The derivative's clock tree draws 0.11 mW more (0.11 mW in the tree cells of the layout), the coarse-code units 0.17
mW and the capture 0.08 mW less, and the total is within 0.02%.

The DR24 fix
------------

``make dcal_2to1-dr24`` builds the derivative's bench with release 1.4's RTL, where ``reset_hold`` stops at its first
lane word from before a one-cycle reset, and with the derivative's, where 79 resets of 1 to 12 cycles give 3,428 lane
words against the idle codes with none off and 17,226 cycles against the model after them. ``make
dcal_2to1-rtl-proof`` proves the derivative's RTL, with the hold released, equal to release 1.4's RTL, with the hold
held, equal to release 1.4 with its transport stages loading their reset codes, and the netlist equal to the RTL, in
44 s. ``make dcal_2to1-rtl-proof-test`` shows each half ending not equivalent on a wrong fix.

Of thirteen mutants of the hold, the bench with the lane hold watch bound in catches twelve (``make
dcal_2to1-mutants``). The hold one edge short and one edge long pass every port check, because ENABLE is 0 after a
reset, and only the watch catches them. The count that the reset does not clear passes the ports too and is caught by
the watch in ``reset_hold``. The hold moved to the launch flops survives both the ports and the watch and is listed,
since it changes only which flops hold.

What was not run
----------------

No second floorplan was tried, since T1 met every target. The synchronizer's failure rate was not computed. The power,
IR drop and macro paths rest on the macros' typical-only views and assumed power and are estimates.

Input registers (run I1)
------------------------

T1 placed the 64 sample input registers (``x_s0`` of the four coarse-code units) at x = 95 to 109 um, about 100 um
east of their pins on the west edge, where release 1.4 keeps them at x = 4 to 15 um. Run I1 measured what that costs,
on REL8's routed databases of both configurations and without changing either layout. ``make dcal_2to1-input-paths``
(here with ``D21_INPUTS_FROM`` and ``LP_INPUTS_FROM`` pointing at REL8's build) times each design at SS with the
SPEF of its WC views and at FF with that of its BC views, under the functional constraints, reads the pin
capacitance from each configuration's hand-off timing models, follows every sample pin to its register and the
registers on to the stage behind them, and writes ``build/dcal_2to1/input_paths.txt``. Its worst slacks agree with
REL8's sign-off timing of the same ports within 1.5 ps (the derivative's setup at SS +314.5 ps in both, its hold at FF
+9.1 ps against +10.1 ps), the difference being the views' extraction against the sign-off's own.

Figures over the 64 data pins as min / mean / max, unless the row says otherwise. Path delays run from the edge that
the input delay sets to the register's data pin and include the driving cell of the constraints, whose delay grows
with the pin's load.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4 (REL8)
     - 1.5 (REL8)
   * - Pin capacitance in the SS timing model, all 65 pins (fF)
     - 0.74 / 1.07 / 1.52
     - 6.71 / 15.05 / 20.71
   * - Pin capacitance in the FF timing model, all 65 pins (fF)
     - 0.82 / 1.14 / 1.59
     - 6.79 / 15.13 / 20.79
   * - Input register x, median (um)
     - 7.7
     - 102.2
   * - Routed wire from pin to register (um)
     - 7.8 / 19.4 / 33.4
     - 96.6 / 108.0 / 126.2
   * - Routed wire of smp_valid to its worst register, 64 loads (um)
     - 33.8
     - 187.1
   * - Cells from pin to register
     - 4 to 5
     - 2
   * - Driving cell delay at SS (ps)
     - 1.2 / 1.7 / 2.4
     - 11.3 / 18.7 / 24.4
   * - Wire delay at SS (ps)
     - 0.4 / 0.8 / 1.5
     - 6.8 / 12.7 / 21.3
   * - Path delay at SS (ps)
     - 122.2 / 130.6 / 145.9
     - 74.1 / 89.4 / 104.4
   * - Setup slack at SS, all 65 pins: worst, spread (ps)
     - +270.5, 73.8
     - +314.5, 68.5
   * - Hold slack at FF, all 65 pins: worst, spread (ps)
     - +15.7, 14.3
     - +9.1, 19.1
   * - Registers to table address, 32 pins: setup at SS, hold at FF, worst (ps)
     - +582.0, +29.4
     - +582.1, +18.4
   * - Registers to sample copies, 64 registers: setup at SS, hold at FF, worst (ps)
     - +658.7, +38.6
     - +719.3, +26.6

The long wire is the pin's own net. The derivative's input buffer stands beside its register, so the neighbouring
core's driver sees 15 fF on the mean instead of 1 fF, and the driving cell takes 17 ps longer at SS. Yet the
derivative's input paths are 41 ps faster than release 1.4's, not slower. In release 1.4 a register next to its pin
left the hold check at FF short, since the input delay's minimum is 0, and hold repair put two or three buffers in
front of each register, 189 on the 64 data bits. In the derivative the wire itself delays the data enough, and each
path keeps only the input buffer and the valid gate. The input setup slack at SS is 44 ps better than release 1.4's
(the worst is smp_valid in both), and the worst input hold slack at FF is 6.6 ps lower, on smp_data[63], whose path is
the fastest.

The same figures give an estimate for input registers placed in the west strip as release 1.4 places them (the estimate
lines of the report). The inputs would most likely get release 1.4's paths back, hold buffers included: worst setup
slack at SS about +273 ps (41 ps less than now) and worst hold slack at FF about +21.5 ps. The wire would move behind
the registers. The pin nets now cost 31.4 ps on the mean (42.2 ps at most) in driving cell and wire, against 2.5 ps
in release 1.4, and with that added the table address would keep about +553 ps of setup at SS (+543 ps for the
costliest pin) and the sample copies about +690 ps. A register's own output is weaker than the constraints' driving
cell and feeds all four coarse units, so repair would likely add a buffer there.

The west strip would therefore gain no input slack. It would cost about 41 ps of input setup slack, about 190 hold
buffers and about 30 ps on the table address path, none of them close to a limit, and it would give the neighbouring
core a pin load of about 1 fF instead of up to 21 fF and the inputs about 12 ps more hold margin at FF. The layout
stays as released, and the decision on changing it is left to later work.

``make dcal_2to1-input-paths-test`` shows the measurement stopping when the sample nets have no parasitics. By hand,
it also stopped on a copy of the derivative's database with one input register renamed (``FAIL SS: 63 input registers
u_coarse*.x_s0, not 64``) and on a build folder without the views' SPEF, and the comparison stopped on a part file
without its table address section. No layout with the registers in the west strip was run, so the estimate above is
arithmetic on the measured figures. The paths to the table address end at the macros' typical-only timing views, so
their slacks are estimates.

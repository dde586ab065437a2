DCAL low-power revision plan
============================

The low-power revision is DCAL with clock gates on the register groups that hold their value between updates. It
has the function, pins, outline, latency, throughput and timing targets of release 1.1 (the released RTL with the RTL
patch of ECO 1), and it is synthesized and laid out afresh at 1.0 GHz on release 1.0's outline and pins. It is
configuration ``dcal_lp`` and becomes release 1.4. Its one new target is a bound on the power of the testbench's
sustained workload at TT, 64.4 mW, which takes 2.9 mW (15.4%) off the standard cells' 18.7 mW share of release 1.1's
67.3 mW.

Release 1.1 has no clock gate outside the four lane gates, so each of its 5,327 core_clk flops outside the lanes is
clocked on every edge (the other 326 are the AHB side's on hclk and the lanes' launch flops). In the workload most of them hold their value for thousands of cycles at a time: the active and shadow
coefficient sets change only at a swap or a write, and the LMS engine, the capture counters and the register file's
configuration work only during a pass or an access. We gate those groups, leave the datapath and the lanes alone, and
prove the gated RTL equal to release 1.1's.

Where the power goes
--------------------

The table breaks release 1.1's power down by unit and by kind. It is the sign-off power of REL2's routed
database in the testbench's sustained workload (the run ``workload``, 10,404 to 19,474 ns, 9,070 core_clk cycles) at
TT, as run REL6 computed it, in mW. ``make power-kinds`` on the ECO 1 folder makes it with
``scripts/power_kinds.py``. The register clock pins are each flop's internal power in a second timing-analysis run in
which only the clock nets toggle, and the rest of a flop's power is counted as other sequential. The macros are their
Liberty power plus the 26.0 mW that the specification assumes for them, so that column is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 28 7 9 9 9 9 9 9 9

   * - Unit
     - Flops
     - Clock tree
     - Clock pins
     - Other seq.
     - Comb.
     - Leakage
     - Macros
     - Total
   * - FIR (4 phases)
     - 870
     - 
     - 1.004
     - 0.742
     - 3.823
     - 0.016
     - 
     - 5.585
   * - LMS engine
     - 2,554
     - 
     - 3.078
     - 0.235
     - 1.112
     - 0.036
     - 
     - 4.461
   * - Coarse-code units (4)
     - 436
     - 
     - 0.503
     - 0.440
     - 0.349
     - 0.002
     - 
     - 1.294
   * - Coefficient bank
     - 899
     - 
     - 1.071
     - 0.000
     - 0.029
     - 0.005
     - 
     - 1.104
   * - Lane outputs (4)
     - 180
     - 0.112
     - 0.281
     - 0.242
     - 0.274
     - 0.009
     - 
     - 0.918
   * - Capture
     - 261
     - 
     - 0.305
     - 0.136
     - 0.371
     - 0.001
     - 
     - 0.813
   * - Coarse delay
     - 192
     - 
     - 0.219
     - 0.115
     - 0.037
     - 0.001
     - 
     - 0.372
   * - Register file
     - 113
     - 
     - 0.140
     - 0.005
     - 0.022
     - 0.002
     - 
     - 0.168
   * - AHB front end and bridge
     - 146
     - 
     - 0.096
     - 0.000
     - 0.004
     - 0.001
     - 
     - 0.102
   * - Clock trees, clock muxes, macro clock pins
     - 2
     - 3.535
     - 0.003
     - 
     - 
     - 0.001
     - 
     - 3.539
   * - Ports, scan enable tree, lockup latches
     - 4
     - 
     - 0.001
     - 
     - 0.332
     - 0.002
     - 
     - 0.334
   * - Macros
     - 
     - 
     - 
     - 
     - 
     - 
     - 48.582
     - 48.582
   * - Total
     - 5,657
     - 3.647
     - 6.702
     - 1.915
     - 6.352
     - 0.075
     - 48.582
     - 67.273

The clock tree and the register clock pins together draw 10.35 mW, 55% of the standard cells' 18.69 mW, and they
are what a gate can save. The FIR's power is mostly its compressor trees switching with the samples, which no gate
touches. The LMS engine and the coefficient bank draw 4.15 mW in their clock pins although they load in a small
share of the cycles, as the next table shows. The macros' Liberty views charge their clock power on every edge,
enabled or not, so a gate in front of a macro would save nothing in this analysis.

Loads in the workload
---------------------

A group's load cycles are the core_clk cycles of the power window in which any of its registers takes a new value
under release 1.1's own load conditions. ``tests/power/dcal_group_loads.sv``, bound into release 1.1's RTL beside
its testbench, counts them in the run ``workload`` (``make power-loads``). It also counts the cycles in which a
group's contents change, and stops if one changes without a load, which it never did.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 12 12

   * - Group
     - Flops
     - Load cycles
     - Share
     - Changes
   * - coefficient shadow set
     - 560
     - 84
     - 0.9%
     - 84
   * - coefficient active set
     - 336
     - 3
     - 0.0%
     - 3
   * - LMS product pipeline
     - 1,450
     - 1,545
     - 17.0%
     - 1,545
   * - LMS sums
     - 1,000
     - 1,548
     - 17.1%
     - 1,547
   * - capture counters
     - 34
     - 3,114
     - 34.3%
     - 3,111
   * - register file
     - 95
     - 27
     - 0.3%
     - 26

Gates
-----

Every gate is an instance of the clock-gate wrapper ``dcal_clk_gate``, the kit's ICGx4 SLVT cell, in core_clk. Its
enable is built from the load conditions that the group's registers already have, and where a group has none it is
built from the registers' own contents, so that a gate is off only in cycles in which every register of the group
would load the value it already holds. Each gate takes scan_en as its test enable, so a shift clocks every flop.

.. list-table::
   :header-rows: 1
   :widths: 18 26 8 48

   * - Gate
     - Group
     - Flops
     - Enable, and what it is built from
   * - ``u_coef_bank.u_shadow_gate``
     - shadow set, ``shadow_tap`` and ``shadow_ofs``
     - 560
     - reset, or a write from the register file or the LMS engine (``rst``, ``reg_we``, ``lms_we``)
   * - ``u_coef_bank.u_active_gate``
     - active set, ``active_tap`` and ``active_ofs``
     - 336
     - reset, or a swap (``rst``, ``frame_cnt``, ``sw_pending``, ``lms_pending``)
   * - ``u_lms.u_product_gate``
     - Booth digits, regressor window, products (``booth_*``, ``window``, ``part_sum``, ``part_carry``,
       ``part_neg``)
     - 1,450
     - reset, a capture word read (``rd_valid``), any digit or window bit set, or any product away from the value
       that six zero digits give (the registers of the group themselves)
   * - ``u_lms.u_sum_gate``
     - tap and offset sums (``tap_low``, ``tap_carry``, ``tap_high``, ``ofs_sum``)
     - 1,000
     - reset, a clear (``clear``), a taken word (``rd_valid`` and the word's valid bit), a product
       (``product_taken[1]``), or a low-half carry still to fold in (``tap_carry``)
   * - ``u_capture.u_count_gate``
     - lag counters and word addresses of both channels (``count``, ``word``)
     - 34
     - a capture start, a sweep start, a waiting or running channel, or a register-file read (``start``,
       ``lms_go``, ``waiting``, ``running``, ``reg_rd``). ``lms_go`` sets ``running`` for the whole sweep, as a start
       sets it for a capture.
   * - ``u_regs.u_regs_gate``
     - configuration, pass and swap counts, response data (``cfg_*``, ``pass_count``, ``swap_count``,
       ``rsp_error``, ``rsp_rdata``)
     - 95
     - reset, a request from the bridge (``req_valid``, one cycle for each access, the ERROR answers included), a
       table or capture access waiting for its unit (``wait_table``, ``wait_capture``, from the request until the
       unit's answer, which loads the read data), a commit as the LMS engine makes it (``lms_commit``), or a swap

The product pipeline is the one group without a load condition. In release 1.1 its registers load every cycle, but
between passes the digits and the window are zero and each product register loads the constant that six zero digits
give (the inverted sign bits of the six rows, 22,364,160 in the sum word and zero in the carry word). The enable
therefore compares the group with that idle state. Its load cycles in the table above are the cycles in which the
group is away from that state. None of the product and sum registers has a reset. Real registers flush themselves,
because a group away from rest keeps its own gate open until it is back, but in four-state simulation an unknown
group gives an unknown enable that never clears. A core reset therefore opens both LMS gates, the pipeline loads its
idle state while the reset is held, and the enables are known when it ends. A shorter enable made of the pass's own flags (the digits, the
window and ``product_taken``) would stop the same cycles after reset, but it relies on the products never being
seen while ``product_taken`` is low, which the equivalence check could not prove register by register (no answer
after nine minutes). The comparison costs about 420 cells, which toggle only during a pass.

The sums' carry term works the same way. A low-half carry folds into the high half one cycle after the last product,
so the gate stays on while any ``tap_carry`` bit is set.

Groups left ungated
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Registers
     - Flops
     - Reason
   * - datapath pipeline: input registers, coarse-code units, coarse delay, FIR, transport stage
     - 1,498
     - loads every cycle with a new sample
   * - lane launch flops
     - 180
     - keep their released gates and forwarding structure, on which the lane window rests
   * - capture input registers ``obs_in``, ``ref_in``
     - 105
     - load every cycle and drive the capture macros' data pins, which the equivalence check compares in every
       cycle, written or not
   * - capture read registers ``rd_obs``, ``rd_ref``, ``read_bank``
     - 106
     - load the macros' read data every cycle; no load condition holds them
   * - LMS walk and write stage (``shifted``, ``shift_*``, ``wr_data``, ``wr_*``)
     - 88
     - follow the sums and the shift settings, which change during a pass, so no load condition holds them
   * - control flags of the capture unit, LMS engine, coefficient bank and register file, frame counter,
       saturation flags
     - 55
     - load every cycle or are one or two flops each, too few to pay for a gate
   * - AHB front end and bridge
     - 146
     - hclk domain, outside the plan's core_clk gates, and only 0.10 mW in release 1.1

Expected saving
---------------

If a group's clock-pin power falls in proportion to the cycles in which it does not load, the six gates save the
figures below (from the same analysis). The leaf share is the part of each last clock buffer's power that the group's
sinks take. It is saved only where the tree gives a gated group leaf buffers of its own, which the tree builder does
below each gate. The gates and their enable logic take a little of this back.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Group
     - Clock pins
     - Saved on pins
     - Leaf share
     - Saved, pins and leaves
   * - coefficient shadow set
     - 0.665
     - 0.659
     - 0.287
     - 0.943
   * - coefficient active set
     - 0.402
     - 0.402
     - 0.171
     - 0.573
   * - LMS product pipeline
     - 1.785
     - 1.481
     - 0.770
     - 2.120
   * - LMS sums
     - 1.166
     - 0.967
     - 0.529
     - 1.406
   * - capture counters
     - 0.041
     - 0.027
     - 0.020
     - 0.040
   * - register file
     - 0.118
     - 0.118
     - 0.051
     - 0.168
   * - Total
     - 4.177
     - 3.654
     - 1.828
     - 5.25

The goal asks for 2.9 mW (67.3 less 64.4). The pins alone give 3.65 mW, so the goal holds even if the tree saves
nothing, and the whole figure is 5.25 mW, 28% of the standard cells' share.

Clock tree
----------

A gate stands beside its group. Its enable logic and its flops pull it there in placement, as the lane gates stand in
their lane regions. The tree builder keeps one copy of each gate (the flow's ``-no_gate_clones``), builds a branch
below each gate, and balances those branches against the free ones under the same 60 ps bound as in release 1.0. The
branches below the gates start one cell later than the free ones, so the tree adds that delay on the free side, and
the insertion delay rises by about the gate's delay. Release 1.1's tree had 21.3 ps of skew and 248.5 ps of insertion
delay at SS against limits of 80 and 350 ps, so there is room for it. Our clock report measures the tree from the
routed, extracted database at SS and FF, through the gates, at every register and macro clock pin.

The gates also make timing checks of their own. The timer checks each gate's enable against the gate's clock pin
with the cell's setup and hold arcs, at SS and FF. A gate stands early in the tree, so its enable has less time than
a register's data, about the depth of the branch below it. The enables are shallow (the widest is the product
pipeline's comparison of 1,450 bits, five or six levels from flops), so setup has hundreds of picoseconds to spare. Hold on the
enables is checked at FF with the other hold paths and repaired by the flow where it fails.

Lanes, scan, power grid
-----------------------

The lane launch flops keep their released gates, forwarding gates, delay lines and port buffers, and the flow
builds them as in release 1.1. The lane window does not depend on the new gates.

Scan stays as it is: 16 chains from scan_in on the north edge to scan_out on the south edge, stitched by location
after the first global placement and balanced to within one flop. The new gates are not scan elements. scan_en holds
every gate open during a shift, so each chain shifts on every scan_clk edge, and our scan shift simulation runs the
routed netlist through all 16 chains. In capture (scan_en low) the gates work as in functional mode.

The power grid, the bump array and the macro places stay as released, because the revision only lowers the power that
they carry. The static IR drop is analysed on the revision's own layout with the same feed points, and its figure
replaces release 1.1's.

Proof
-----

The gated RTL must equal release 1.1's RTL. The equivalence checker takes the gated side only as a netlist, so the
proof runs in two steps on the gated RTL's synthesized netlist: that netlist equals release 1.1's RTL with each clock
gate read as the load enable of its registers, and the same netlist equals the gated RTL with the gates read as cells.
``make dcal_lp-rtl-proof`` runs both, and ``make dcal_lp-rtl-proof-test`` shows the first failing on a gate whose
enable misses one load (the shadow set's gate without the reset). The locked testbench with the ECO patch must pass
unchanged, all fifteen runs, and the four-state reset simulation must show no gate enable unknown after reset.

The proof says nothing about the clock that each gate lets through, and a gate that runs its group when it could stop
leaves every port and register as it was. ``make dcal_lp-gate-watch`` therefore builds the revision's bench with a
clock-gate watch (``tests/lp/dcal_gate_watch.sv``) bound into the units beside the locked testbench, and runs all 15
runs. The watch stays out of the design file's bench, because the sign-off bench may not reach inside the design. On every core_clk edge after reset it
checks that each gate pulses only when its group may load and always when it must, from what the group does rather
than from the gate's enable: the shadow set on a reset or a write, the active set on a reset or a swap, the LMS
groups within five cycles of a capture word and whenever they are away from their rest state, the counters and the
register file on their load conditions. ``make dcal_lp-mutants`` runs the bench on mutants of the enables in
``tests/cases/lp_mutants``, each of which a run must catch.

A gate that stops while its group still has work to do can also change the ports, and then the design file's runs
must show it, since the sign-off's mutant check judges those alone. The LMS sums are clocked while a low-half carry is
still to fold in, and a pass changes the ports that way only when it ends with one tap's carry alone, which random
captures do not give. The benches of the revision, the derivative and ECO 2 therefore end the run ``lms`` with 24
carry-fold passes (``eco/lp_bench.patch``, which make applies to each configuration's copy of the bench; added in
release 1.7). In each pass the capture seeds a residual of 2 at one tap with an error of 1 in word 256, and the last
word has an error of 1 on every phase against residuals of -1 at every tap, so that only the seeded tap carries out of
its low half. The STEP shifts are 0, so a carry left unfolded moves that tap's update by 2^18, and the settling read
of the shadow and the lanes after the swap show it. The sign-off's mutants 92 and 100 of the revision, the derivative
and ECO 2 are such enables and are caught there (*Mutant survivors (runs M1, M2, N1 and N2)*).

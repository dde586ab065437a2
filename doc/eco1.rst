ECO 1 plan: residual saturation flags
=====================================

ECO 1 adds the register SAT at 0x0024 to the released design (release 1.0) and becomes release 1.1. Bit ``p`` of
SAT is set when a residual of input lane ``p`` was saturated to 14 bits in the coarse-code unit, and software clears
it by writing 1. The register is specified in *DCAL interface*, sections Register map and Saturation flags. The
released RTL, scripts and routed database stay as they are: the change is a patch to a copy of the RTL, and a script
that edits the 1.0 routed database. Nothing else changes: latency, throughput, the lanes, the pins and every other
register behave as released.

RTL change
----------

The patch is ``eco/rtl.patch``. It touches three files.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Change
   * - ``dcal_coarse_unit.sv``
     - New output ``sat_s3``, a flop with synchronous reset: ``run_s2 & ~fits``, the stage-3 saturation of the unit's
       residual, registered beside ``res_s3``.
   * - ``dcal.sv``
     - Lane ``p``'s flag input is ``sat_s3`` of unit ``(p + D) mod 4``, because unit ``j`` takes lane
       ``(j - D) mod 4``. The select is ``cfg_delay[1:0]``.
   * - ``dcal_regs.sv``
     - Register index 9 (0x0024) joins ``reg_hit``, reads ``{28'd0, sat}`` and is writable. Other addresses whose
       bits 5:2 are 9 (such as 0x1024) still put 0 into the response register in the cycle of the access, as in
       release 1.0. ``sat`` is four flops with
       synchronous reset. Each cycle ``sat <= (sat & ~clear) | sat_lane``, where ``clear`` is ``wdata[3:0]`` in the
       cycle in which a write to SAT itself is performed and 0 otherwise, so a saturation wins over a clearing write
       in the same cycle, and a write to any other register clears nothing.

The flag goes through ``sat_s3`` rather than straight into SAT because of time. Stage 3 is the subtractor's stage,
and its worst slack in release 1.0 is +125.7 ps at SS (unit 3, ``res_s3``). The lane select and the set and clear
logic would add about 100 ps and a wire from the middle band to the register file. With ``sat_s3`` the stage-3 path
gains two gates, and the select and flag logic get a cycle of their own. The cost is one cycle of delay in the flag,
which only the AHB side sees.

Gate-level change
-----------------

The change to the netlist is written by hand, not taken from a resynthesis. A resynthesis of the patched RTL gives
44,098 cells against 43,928 (170 more) and new names for every internal net, and the fan-in cones of the new
registers, copied into the database, would bring a second copy of each unit's subtractor, because a cone ends only
at registers. Synthesis already built what the flags need. In each coarse-code unit one net says that the difference
is above 8191 (``pos``) and one that it is not below -8192 (``nneg``), and the register file has one net for
``req_addr[15:6] == 0`` (``high_zero``). A script finds these nets by simulating the cones of the netlist against
the RTL's arithmetic, and the ECO adds 58 cells around them. The equivalence check and sign-off then prove the
edited netlist equal to the patched RTL.

Every flop of the kit's scan library has only the inverted output QN, so the register values below are taken from
QN, and ``~x`` names the QN net of register ``x``. Only cells that the flow may use are taken (no ``xp`` sizes).

.. list-table:: Cells added in each coarse-code unit ``j`` (4 x 3)
   :header-rows: 1
   :widths: 26 18 56

   * - Instance
     - Cell
     - Inputs and output
   * - ``eco1_npos_j``
     - INVx1
     - ``pos`` of unit ``j``
   * - ``eco1_sat_d_j``
     - AOI211x1
     - A1 ``eco1_npos_j``, A2 ``nneg``, B ``~run_s2``, C ``rst``; drives D of ``sat_s3``
   * - ``u_coarse{j}.sat_s3$_SDFF_PP0_``
     - SDFHx1
     - the new register, named as synthesis names it

.. list-table:: Cells added in the register file (46)
   :header-rows: 1
   :widths: 26 18 56

   * - Instance
     - Cell
     - Inputs and output
   * - ``eco1_hit_low``
     - NOR3x1
     - ``~req_addr[5]``, ``~req_addr[2]``, ``~req_valid``
   * - ``eco1_hit``
     - AND4x1
     - ``eco1_hit_low``, ``~req_addr[4]``, ``~req_addr[3]``, ``high_zero``: an access to 0x0024 is performed
   * - ``eco1_nhit``
     - INVx1
     - ``eco1_hit``
   * - ``eco1_rot_0``, ``eco1_rot_1``
     - INVx1
     - ``~cfg_delay[0]``, ``~cfg_delay[1]``
   * - ``eco1_nsel_k``, k = 0 to 3
     - NAND2x1
     - ``D mod 4 != k``
   * - ``eco1_nset_a_p``, ``eco1_nset_b_p``
     - OA22x2
     - ``(nsel_0 | ~sat_s3[p]) & (nsel_1 | ~sat_s3[p+1])`` and the same for ``k`` = 2 and 3 (unit numbers mod 4)
   * - ``eco1_nset_p``
     - AND2x2
     - not ``sat_lane[p]``
   * - ``eco1_clear_p``
     - NOR2x1
     - ``~req_write``, ``~req_wdata[p]``
   * - ``eco1_keep_p``
     - AO21x1
     - ``eco1_hit & eco1_clear_p | ~sat[p]``: not (flag set and not cleared)
   * - ``eco1_sat_d_p``
     - AOI21x1
     - A1 ``eco1_nset_p``, A2 ``eco1_keep_p``, B ``rst``; drives D of ``sat[p]``
   * - ``u_regs.sat[p]$_SDFF_PP0_``
     - SDFHx1
     - the new register
   * - ``eco1_read_p``
     - NOR2x1
     - ``eco1_nhit``, ``~sat[p]``
   * - ``eco1_rdata_p``
     - OR2x2
     - the old D net of ``rsp_rdata[p]`` and ``eco1_read_p``; drives D of ``rsp_rdata[p]``
   * - ``eco1_error``
     - AND2x2
     - the old D net of ``rsp_error`` and ``eco1_nhit``; drives D of ``rsp_error``

For 0x0024 the released register file read 0 and refused the access, so the old D nets of ``rsp_rdata[3:0]`` are 0
there and that of ``rsp_error`` is 1. ORing the flags into the first and masking the second gives the new function,
and every other address keeps the old one.

.. list-table:: Count
   :header-rows: 1
   :widths: 60 20 20

   * - Group
     - Flops
     - Other cells
   * - Coarse-code units, 4 x (INVx1, AOI211x1, SDFHx1)
     - 4
     - 8
   * - Access decode (NOR3x1, AND4x1, INVx1)
     -
     - 3
   * - Lane select decode (2 x INVx1, 4 x NAND2x1)
     -
     - 6
   * - Per lane, 4 x (2 x OA22x2, AND2x2, NOR2x1, AO21x1, AOI21x1, SDFHx1, NOR2x1, OR2x2)
     - 4
     - 32
   * - Error mask (AND2x2)
     -
     - 1
   * - Total, 58 cells
     - 8
     - 50

Nets touched
------------

Each new cell has one output net (58 new nets). Existing nets are touched where a new cell reads them or where a pin
moves. At most:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Existing nets
     - Count, at most
   * - ``pos``, ``nneg`` and ``~run_s2`` of each unit
     - 12
   * - ``~req_addr[5]``, ``[4]``, ``[3]``, ``[2]``, ``~req_valid``, ``high_zero``, ``~req_write``, ``~req_wdata[3:0]``
     - 11
   * - ``~cfg_delay[1:0]``
     - 2
   * - Old D nets of ``rsp_rdata[3:0]`` and ``rsp_error``, which lose the flop's pin
     - 5
   * - Reset: the nearest copy of the core reset at each of the eight gates that read it
     - 8
   * - Clock: the leaf net of each new register's chain neighbour
     - 8
   * - Scan enable: the scan_en leaf net of the same neighbour
     - 8
   * - Scan: the link out of each neighbour, which now ends at the new register
     - 8
   * - Total
     - 62

So the ECO routes at most 120 nets of its own: 58 new and 62 existing, and up to 29 more if hold buffers are needed
(section Timing of the new paths). The detailed router may also move some wires of nets next to them to clear
spacing, and those count as rerouted too. We allow 40 for that, a third of the 120.

Placement
---------

New cells go into free sites of the rows, that is sites that hold only fill or decap cells, as near as possible to
the centre of the pins that they connect to. The fill and decap cells are taken out, the placer legalizes the new
cells while every other cell is locked, and the gaps are filled again. Every logic cell of release 1.0 stays where it
is, and none is resized or removed. Fill and decap cells carry no logic and are not counted as cells added, removed
or moved: sign-off's check of a frozen layout leaves them out, which a trial on the 1.0 layout with three fill cells
removed and two decap cells renamed showed (no change reported).

The new cells sit where their nets already are. The four ``sat_s3`` flops and their gates go beside their unit's
``res_s3`` flops (the middle band, about x 64 to 117 um, y 76 to 112 um). The register file's flags and their logic
go between those and ``rsp_rdata[3:0]`` (about x 77 to 85 um, y 70 um), and the decode goes near the bridge's
request registers.

Scan and clock
--------------

The new registers are scan flops (SDFHx1). Release 1.0 has 16 chains: chains 0 to 2 hold 352 flops and chains 3 to
15 hold 353. Each new register joins a different chain, right behind the existing flop of that chain that lies
nearest to it: chains 0, 1 and 2 take one each, and five of chains 3 to 15 take one each. The chains then hold 353
(11 chains) and 354 flops (5 chains), within one of each other. The neighbour's QN, which drove the next flop's SI,
now drives the new register's SI, and the new register's QN drives that next SI. Each insertion adds one inversion
to its chain, which the scan chain table of the views shows.

The neighbour is chosen for the balance of the chains, and chains 0 to 2 lie in the west of the die, so a new
register can end up some way from it. Its clock therefore comes from elsewhere: each new register is clocked from the
leaf net of the nearest flop of the core units whose leaf hangs on the core_clk tree through buffers only (no clock
gate, no hclk), and takes scan_en from that flop's scan_en leaf net. The ECO's log lists the clock net of every new
register. No clock buffer is added or moved. The four lane regions, their clock gates and every net in them are not
touched.

Where a link of release 1.0 has hold buffers between two flops, the new register takes the link's last net, at the
next flop's SI, so the buffers stay between the neighbour and the new register, and the new register's QN drives the
next SI directly. The timing repair covers that new link.

Timing of the new paths
-----------------------

Figures are release 1.0's at SS (func, 1.0 ns, 30 ps of uncertainty, 5% OCV) and estimates for the new cells.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Path
     - Release 1.0
     - After ECO 1 (estimate)
   * - Subtractor to ``sat_s3`` (``pos``, ``nneg`` to two gates)
     - ``nneg`` at +155.6 ps, ``pos`` at +169.9 ps
     - about +100 ps
   * - Subtractor to ``res_s3``, with one more load on ``pos`` and ``nneg``
     - +125.7 ps (unit 3)
     - a few ps less
   * - ``sat_s3`` to ``sat`` (select and flag logic, up to about 80 um)
     - new
     - over +500 ps
   * - Bridge request to ``rsp_rdata`` (OR2 added)
     - +146.6 ps
     - about +120 ps
   * - Bridge request to ``rsp_error`` (AND2 added)
     - +354.7 ps
     - about +330 ps
   * - Hold, new D and SI inputs, the SI behind each new register, ``rsp_rdata[3:0]`` and ``rsp_error``
     - new
     - positive at FF: at least one gate behind a flop on every new D path (``~run_s2`` and the reset reach the new
       flops through one gate), and a clock-to-output and a wire on every new SI link

The new paths end at 29 pins: the D and SI of the eight new registers, the SI of the eight flops behind them, the D
of ``rsp_rdata[3:0]`` and the D of ``rsp_error``. If the post-route timing repair stage that follows the ECO must add
hold buffers, it adds at most one at each of them, 29 in all, each with a net of its own.

Targets of the ECO's sign-off
-----------------------------

These are goals of ``signoff/dcal_eco1.toml``, written from this plan before the layout ECO first ran:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Bound
     - From
   * - cells_added
     - at most 87
     - 58 cells of the ECO and up to 29 hold buffers
   * - cells_removed, cells_moved, cells_resized
     - 0
     - no logic cell of release 1.0 moves, goes or changes size
   * - nets_rerouted
     - at most 189
     - 120 nets of the ECO, 29 of hold buffers and 40 that the router may move beside them

The first version of these targets (74 cells and 160 nets) left out hold buffers at some of the new paths' ends. They
were set as above after the review of this plan (*DCAL design review*, DR18 to DR23), before the layout ECO first
ran. A trial of the script's netlist edit and placement, without routing, had run on a scratch copy before that: it
added the 58 cells and found 105 nets to route (58 new and 47 existing).

Tests and runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - What
     - Shown by
   * - SAT as specified: every lane at both ends of the range (8191 and -8192 do not flag, 8192 and -8193 do), at a
       coarse delay of every residue mod 4, a zero sample of a cycle without smp_valid that saturates, ENABLE cleared
       with saturations in flight, a clear alone and on the cycle of a saturation, writes with bits 3:0 set to every
       other writable register, each reset in mid-traffic, SAT in the first cycle after each reset, and latency 10
       and throughput 4.0 still
     - the ECO's testbench (``eco/bench.patch``), sign-off bench, coverage and mutants on the patched copy
   * - Mutants in the new logic caught
     - ``make eco1-mutants``: each of a list of mutants of the new RTL fails some run of the ECO's testbench, among
       them the lane select turned the other way, each limit moved by one, and a clear by a write to another
       register
   * - Gate-level change equal to the patched RTL
     - ``make eco1-equivalence`` on the ECO's netlist, and sign-off equiv and rtl with the patched RTL's synthesis as
       reference
   * - No cell moved, removed or resized; pins, outline and clock tree kept
     - sign-off frozen against the 1.0 routed database, and the ECO's log
   * - Timing, electrical, DRC, LVS, IR at both corners and in both modes
     - whole sign-off of ``signoff/dcal_eco1.toml``
   * - Scan through every chain with the new flops in
     - ``make scan-sim`` on the ECO's layout
   * - Lanes and clocks unchanged
     - clock report and lane paths on the ECO's layout against release 1.0

Outcome
-------

The ECO ran as planned, apart from two faults that sign-off found in the first routed runs and that were mended: new
nets named like cells, and register names without the database's escapes. Sign-off's equivalence checks also showed
that the RTL patch first read the flags for every address of register index 9, which the gate-level change did not,
and the patch now reads them only at 0x0024. The layout ECO added the 58 planned cells and no hold buffer, moved
nothing, and rerouted 119 nets (105 of its own and 14 neighbours). The runs are recorded in the run records
(runs X1 to X4 and the release run of 1.1).

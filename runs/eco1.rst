X1 to X3: the layout ECO of ECO 1
==================================

ECO 1 adds the saturation flags (*DCAL ECO 1 plan*) to the routed database of release 1.0, whose content hash was
``76fd4072e01840c5`` in all three runs, the same as REL1's. Each run is ``make eco1`` (points, database edit,
incremental routing, the released repair and final stages) followed by the sign-off command on
``signoff/dcal_eco1.toml`` without the function group, because the ECO's testbench was not ready yet. Runs X1 to X3
each took under a minute to GDS on 8 threads.

A trial of the script's netlist edit and placement on a scratch copy, without routing, came first. It added the 58
cells and found 105 nets to route, 58 new and 47 existing. The targets of the ECO's sign-off were set from the plan
before X1 (*DCAL design review*, DR22).

X1: names of new nets
---------------------

The first routed ECO added the 58 cells, routed 105 nets with no router violation, and the repair stage found nothing
to change. Every sign-off check that reads the netlist stopped at once::

    ERROR equiv        0 of 1 items passed, 33 s
            error run: yosys exited with 1: .../layout/final.v:194634: ERROR: Cannot add cell `\eco1_clear_0'
            because a signal with the same name was already created

The script named each new net after the cell that drives it, which a Verilog netlist cannot hold. New nets are now
named ``eco1_net_*``.

X2: escaped register names, and the read of index 9
---------------------------------------------------

Placement, grid, macros, routing, LVS, DRC, slack, clocks and frozen passed, but two faults showed:

- ``parasitics`` found 17 nets partly without parasitics, and ``power`` and ``ir`` stopped on ``instance
  u_regs.sat\[3\]$_SDFF_PP0_:SI not found``. The database keeps the name of a register that came from a Verilog
  escaped identifier with its brackets escaped, and the script had created ``u_regs.sat[0]`` to ``[3]`` without the
  escapes, so the DEF wrote them as bus bits and the netlist and the parasitics no longer matched. The 17 nets were
  those that reach the four registers. The script now creates them with the escapes.
- ``equiv`` and ``rtl`` found ``u_regs.rsp_rdata[0]`` to ``[3]`` differing from the patched RTL, and our equivalence
  check gave no answer (exit 2, no relation between the registers found). The patch's read multiplexer selects by
  bits 5:2 of the address alone, as the other registers do, so every address with index 9 (0x1024 or 0x5024, say)
  put the flags into the response register in the cycle of the access, while the gate-level change does that only
  for 0x0024. In release 1.0 those addresses put 0 there. The RTL patch now reads the flags only when ``reg_hit`` is
  set, so that every other address answers as before.

X3: signed off in part
----------------------

X3 has the same layout as X2 apart from the four names, and the changed RTL changes only the reference netlist. The
sign-off command passed every check it ran (equiv, rtl, frozen, parasitics, slack, electrical, power, ir, and in X2
placement, routing, grid, macros, structure, crossings, sdc, constrained, exceptions, clocks, corners, LVS and DRC on
the same layout), and the equivalence proof (``make eco1-equivalence``) showed the routed netlist equal to the
patched RTL (exit 0).

.. list-table:: Frozen figures against the targets
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target (plan)
     - X3
   * - cells_added
     - at most 87
     - 58
   * - cells_removed, cells_moved, cells_resized
     - 0
     - 0, 0, 0
   * - nets_rerouted
     - at most 189
     - 119

Of the 119 nets, 105 are the ECO's own (58 new, 47 existing) and 14 are neighbours whose wires the detailed router
moved. The repair stage that follows found every scene within its margins and changed nothing::

    ECO before: WC 96.5 26.6 BC 326.2 8.7 shift_WC 956.1 26.6 shift_BC 975.9 8.7, slew and capacitance violations 0

.. list-table:: Before and after (SS setup, FF hold, in ps, from the flat timing of both layouts)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint
     - 1.0 setup
     - X3 setup
     - X3 hold
   * - ``sat_s3`` D
     - new
     - +130.5
     - +32.5
   * - ``sat`` D
     - new
     - +452.7
     - +39.4
   * - ``res_s3`` D (subtractor nets with one more load)
     - +125.7
     - +115.1
     - +60.1
   * - ``rsp_rdata`` D (one more OR)
     - +146.6
     - +104.4
     - +27.7
   * - ``rsp_error`` D (one more AND)
     - +354.7
     - +287.8
     - +53.6
   * - Whole block (sign-off)
     - +0.7
     - +0.7
     - +3.7 (SS)

The plan had estimated the ``res_s3`` loss at a few picoseconds and the ``sat`` slack at over +500 ps. The extra
load on the subtractor's two nets cost 10.6 ps, and the flags' select and set logic sits up to 80 um from the units,
which leaves +452.7 ps. Both are far from any limit.

The clock report and the lane path report on X3 give the same lane offsets, lane clock spread and core_clk skew as
REL1 to the tenth of a picosecond. The core_clk tree has 5,569 clock pins instead of 5,561 and its insertion delay at
SS is 248.5 ps instead of 248.3, from the new sinks on three leaves. The scan shift simulation passed on all 16 chains
in both simulators with the new flops in, at 353 and 354 flops per chain. Power is 67.3 mW against 67.1 mW in REL1.

Not run on X1 to X3: the function group (bench, gate simulation, coverage, mutants), which waited for the ECO's
testbench, and the record check.

X4: whole sign-off of the ECO
-----------------------------

Once the ECO's testbench had landed, the sign-off command ran whole on X3's layout with ``--record``
(``signoff run signoff/dcal_eco1.toml --record``, 8 threads, 14 minutes). It ended::

    SIGNOFF PASS dcal_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen goals held (58 cells added, 119 nets rerouted, nothing moved, removed or resized), the bench gave latency
10 in every run and 4.0 samples per cycle, and the figures went into ``runs/signoff.csv``. The mutation check passed
its bars with two survivors. One is mutant 104 of release 1.0, in the bridge, listed as equivalent since then. The
other, mutant 28, inverts a bit of the constant that other addresses of register index 9 read in the cycle of their
access (``reg_hit ? {28'd0, sat} : 32'd0``). Like ``read_without_hit`` of our own list, it changes only the response
register on refused accesses and on table and capture reads, and no port shows it: the front end takes the response
data only with OKAY, and a table or capture read overwrites it before its response. The equivalence check of
``read_without_hit``'s netlist against the patched RTL found no run in which the two part but could not prove it
either (exit 2, after 8 minutes), so the claim rests on that reading of the front end. Both stay in the draw and the
list, as equivalent.

ECO 2 plan: lane hold on the low-power revision
===============================================

ECO 2 brings the fix of DR24 to the 3:2 slot. After a synchronized core reset of one to three cycles (DR51), the
lanes of releases 1.0 to 1.4 can send samples from before the reset, because stages 2 to 7 of the datapath have no
reset. The 2:1 derivative (release 1.5) fixed this in its RTL with the lane hold, and its layout was made afresh. The
low-power revision (release 1.4, 61.9 mW) is the only 3:2 configuration within the 64.4 mW bound, so we add the same
hold to its routed database by a functional ECO, as ECO 1 did on release 1.0's. The result is release 1.7, the
configuration ``dcal_lp_eco2``. Its lanes behave after a core reset as the derivative's (*DCAL interface*, section
Resets), and every other target is release 1.4's.

RTL change
----------

The ECO's RTL is release 1.4's gated RTL with the derivative's patch ``eco/2to1_rtl.patch`` on top, which is the
derivative's RTL. The patch adds ``dcal_lane_hold``: a 3-bit count and a hold flop, both loaded by the core reset
(count 0, hold 1), after which the count steps on every core_clk edge while hold is 1 and hold falls when the count
leaves 7. So hold is 1 for exactly the first eight edges after the reset. Each lane's transport stage ``data_s8``
loads its reset code while ``rst || hold``, and the launch flops are left as they are, since they must land in the
lane window. The patched RTL is synthesized on its own (``make dcal_lp_eco2-synth``), and that synthesis is the
reference of the sign-off's equivalence check. The derivative's bench patch is the ECO's bench, so the runs
``reset_hold`` and ``resets`` check the lanes through short core resets.

Change in the netlist
---------------------

``scripts/eco2_points.py`` finds every patch point in release 1.4's routed netlist and writes them for the edit. The
88 transport flops are scan flops without a reset pin. In each, the synchronous reset is one input of the single gate
in the flop's D cone, and the script simulates each cone to confirm that it loads the reset code while the reset is
asserted and passes its data otherwise. The reset tree behind the synchronizer holds 38 nets, 18 of them active low,
so each gate's input has a polarity:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Gates
     - Reset input
     - New driver of that input
   * - 84 NOR2 (code 0)
     - active high
     - OR(reset, hold)
   * - 4 NAND2 (bits 7 and 15 of C0 and C1, code 1)
     - active low
     - NOR(reset, hold), built as AND(reset_n, hold_n)

No reset copy feeds only transport gates (each has 6 to 42 other loads), so no buffer can be re-driven, and the gates'
inputs move instead. The 88 inputs leave 10 reset copies. Each copy gets one new gate (OR2 or AND2, x4 above eight
loads) that takes the copy itself and the hold, so the reset keeps its own tree and timing, and every other load of
the copy stays on it. The new gate is placed at the centre of its gates. The gate of every flop is listed in
`ECO 2 transport gates`_.

The lane hold is 4 SDFHx1 flops and 12 gates (an XNOR2 and two XOR2 for the count, NOR2 and NOR3 for the carries,
the end of the count and the next states, an OR2 for the hold's next state and an inverter for the hold). The flops
have QN only, so the logic works on the inverted count and hold. Its reset is the nearest active-high copy with a
driver of x2 or more and fewer than 32 loads (``net2127``, BUFx2). That makes 26 new cells and no removed, moved or
resized one.

Placement, clock and scan
-------------------------

The lane hold is placed at the centre of the 88 transport flops (151.4, 58.8 um), among the transport stages and west
of the launch flops at x = 174.6 um. The transport gates' drivers stand by their gates, between x = 118 and 174 um.
The new cells start at these places, and the detailed placer moves them to the nearest free sites with every cell of
release 1.4 locked.

The four flops take the clock of the nearest transport flop whose leaf lies behind the core_clk mux through buffers
only (``clknet_leaf_92__06039_``, from ``u_lane_f0.data_s8[21]``). That leaf is ungated, so the hold counts from the
first edge after every reset, and it is neither a lane's gated clock nor behind one of release 1.4's clock gates. No
clock buffer is added, moved or removed. Their scan enable is that flop's (``scan_en_leaf_233_out``).

Release 1.4's 16 chains hold 353 or 354 flops. Each new flop joins a different 353-flop chain, linked between two core
flops outside the lanes that sit on ungated core_clk leaves (chains 4, 7, 9 and 10, between LMS, bridge and FIR flops
34 to 67 um from the hold). The chains are then 353 or 354 flops long again, and no new flop stands ahead of a launch
flop's scan input, which could risk shift hold at FF.

Lane nets
---------

The lane window of release 1.4 is thin (+0.5 ps setup at FF and +3.4 ps hold at SS), and the ECO's repair cannot act
on the lane cells, so the lanes' wiring must not move (DR53). The script lists 482 lane nets: every net behind a lane
port back to the launch flops and the lane clock gates (port buffers, inverters, forwarding and delay lines, dac_ck),
and each launch flop's clock and data nets, without the reset copies. The edit stops if it touches one of them. While
the router works, each lane net's wire is copied as special wiring, which the router keeps and routes around. Once
routing has ended the copies are removed, and the stage fails if any lane net's wire differs from release 1.4's. The
final DEF is compared once more with release 1.4's by ``scripts/lane_wiring.py``.

Bounds and frozen items
-----------------------

The configuration's goals were written before the layout ECO first ran:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Bound
     - Planned
   * - cells_added
     - 40
     - 26, with room for 14 repair buffers on the new nets
   * - cells_removed, cells_moved, cells_resized
     - 0
     - 0
   * - nets_rerouted
     - 90
     - 43: 26 new nets, the 10 reset copies, the count's reset, the clock leaf, the scan enable and 4 scan links

``[frozen]`` starts from release 1.4's routed DEF and keeps placement, pins, pin order, outline and the clock tree.
The lane hold's flops (``u_lane_hold.*``) are excepted, because they are the new sinks of the clock tree.

Flow and checks
---------------

``make dcal_lp_eco2`` runs these stages, each from committed files:

#. The patch points (``make dcal_lp_eco2-points``).
#. The edit of the netlist alone, written out before anything is placed, and its proof against the patched RTL with
   the patched synthesis's stages as hints (``make dcal_lp_eco2-edit-proof``). ``make dcal_lp_eco2-edit-proof-test``
   shows the proof ending NOT-EQUIVALENT on an edit that puts the four active-low inputs on OR(reset, hold), which
   would hold the coarse lanes' top bits at 1 (DR54).
#. The layout edit on release 1.4's routed database: the same edits, checked to give the proved netlist, then
   placement, the lane nets held, incremental global and detailed routing of the touched nets, the lane nets
   compared, fill.
#. Release 1.4's post-route repair, which leaves the design as it is when every scene meets its margins, and the
   final stage and GDS. ``make dcal_lp_eco2-lane-wiring-test`` shows the final comparison refusing a lane net moved
   by one unit. The repair is confined to the ECO's own cells and nets (added after run REL10):
   ``flow/eco_keep.tcl`` lists every instance and net of release 1.4's routed database (53,179 instances and 50,224
   nets), ``flow/eco.tcl`` marks each of them not to be touched before its repair commands run and clears the marks
   before it writes the database, and ``scripts/eco_confined.py`` fails the stage if its change list resizes or
   removes one of those cells or routes one of those nets again. The 26 cells and 26 nets of the ECO stay free. The
   stage still keeps the design as routed, so the database is K1's (``e1a4b8cc3d552551``); the marks are set only
   where the repair runs, since a database whose marks were set and cleared is written differently.
   ``make dcal_lp_eco2-repair-confined-test`` asks both ways for 100 ps of setup margin, above the ECO's worst setup
   slack of 96.4 ps at SS: with the marks the repair changes nothing, and without them it resizes 3 cells of release
   1.4, adds 8 buffers and routes 16 nets again, which the check refuses.

``make dcal_lp_eco2-views`` writes the hand-off views as for release 1.4. The new path from the hold flop to the
transport stages is internal and has one cycle, so it needs no exception.

ECO 2 transport gates
---------------------

.. include:: eco2_gates.rst

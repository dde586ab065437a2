ECO 3 plan: lane clocks held through a core reset
=================================================

Each lane's forwarded clock is ``dac_ck = NOR(gclk, hold)``, where ``gclk`` is core_clk through the lane's clock
gate and ``hold`` is ``scan_mode`` or the register ``stopped``. The gate passes its first pulse one cycle after its
enable rises, so ``stopped`` takes ``~lane_en`` one cycle late and releases the hold together with the gate. In every
release up to 1.7 that register also loads 0 on the core reset. When a lane is held off by CTRL.LANE_EN and a core
reset comes, LANE_EN resets to 0xF at the first edge of the synchronized reset while the gate still holds the enable
it latched before that edge, so ``stopped`` falls with the gate closed and ``dac_ck = NOR(0, 0)`` rises with
core_clk. The held lane's DAC then sees a rising edge half a cycle early, in step with the other lanes' launch, and
takes a word that no launch edge refreshed. A LANE_EN write does not do this, because ``stopped`` follows the gate
there.

The mend is for ``stopped`` to follow the enable that the gate has latched through a reset as well, so it loses its
reset and takes ``~lane_en`` on every edge. During a reset of an enabled lane ``lane_en`` stays 1, so ``dac_ck`` runs
as before. The change goes to the two configurations that a new tape-out takes, by the same ECO on each routed
database:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Configuration
     - Start
     - Slot
   * - ``dcal_lp_eco3``
     - release 1.7
     - 3:2, ECO 3 on ECO 2's routed database (``e1a4b8cc3d552551``)
   * - ``dcal_2to1_eco1``
     - release 1.5
     - 2:1, the derivative's first ECO on its routed database (``c74d1502313e31f2``)

Releases 1.7 and 1.5 have the same RTL file for file, so one RTL patch (``eco/fwd_hold_rtl.patch``) and one bench
patch (``eco/fwd_hold_bench.patch``) serve both. Each configuration patches a copy of its release's sources, and the
patched RTL's synthesis is the reference of its equivalence check.

We looked at the other clock gates for the same cause, a register that a reset sets against what its gate latched
before the reset edge. The enables of the register file, the coefficient sets and the LMS sums all contain the
synchronized reset, which is high in the low phase before its first edge, so those gates pass that edge. The capture
counters' gate does not, and its counters have no reset. A held lane's launch flops miss the first reset edge, but
the gate passes the next one, when the transport stage already holds its reset code, so the lane shows its idle code
within the two cycles that *DCAL interface* allows.

Change in the netlist
---------------------

Synthesis builds ``stopped`` as a flop whose D is ``AND2(lane_en_n, reset_n)``, where ``lane_en_n`` is the QN of the
LANE_EN register bit and ``reset_n`` one active-low copy of the reset tree. Without the reset, D is ``lane_en_n``
alone, and an AND2 with both inputs on ``lane_en_n`` gives exactly that. So the ECO moves the gate's reset input
onto its other input's net and changes nothing else. No cell is added, removed, moved or resized, and only metal
changes, which keeps the lane cells and their timing as signed off.

``scripts/fwd_hold_points.py`` finds the four gates in the release's routed netlist. For each it checks that the gate
drives the register alone, that exactly one input comes from the reset tree and the other from the LANE_EN bit, and
that the gate's function with the reset input tied to the other input equals its function out of reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Lane
     - Release 1.7 (gate, reset copy left)
     - Release 1.5 (gate, reset copy left)
   * - C0
     - ``_62443_``, ``net2933``
     - ``_63522_``, ``net2061``
   * - C1
     - ``_62444_``, ``net2119``
     - ``_63293_``, ``net2061``
   * - F0
     - ``_63774_``, ``net2960``
     - ``_63523_``, ``net2061``
   * - F1
     - ``_62445_``, ``net2960``
     - ``_63524_``, ``net2061``

The edited netlist is proved equal to the patched RTL's synthesis before anything is routed (``make
dcal_lp_eco3-edit-proof``, ``make dcal_2to1_eco1-edit-proof``). The four registers keep their names in the layout,
where the patched RTL's synthesis, with the reset gone, names them otherwise (``$_DFF_P_`` for ``$_SDFF_PP0_``).
``scripts/register_names.py`` finds such pairs, and the proof is given them as names for its search. Without them the
checker found no relation between the registers and gave no answer. The proof must refuse an edit that moves each
gate's other input, the lane enable, onto the reset copy instead, which holds every lane clock low after a reset
(``make dcal_lp_eco3-edit-proof-test`` and the same for the derivative).

Layout
------

The edit runs on a copy of the release's routed database. The four LANE_EN nets and the reset copies that the gates
leave are routed again, seven nets in release 1.7 and five in release 1.5. The lane nets of the ECO 2 plan (every net
behind a lane port back to the launch flops and lane gates, and each launch flop's clock and data nets), and every
other net on a pin of a lane cell apart from the reset's, are held as special wiring while the router works: 877
nets in 1.7 and 960 in 1.5. The second group holds the core_clk leaves into the lane gates, the scan links and the
scan enables of the lane cells. The stage fails if any held net differs from the release's afterwards. The release's post-route repair
then runs with every instance and net of the start marked not to be touched, and the final stages follow unchanged.

The sign-off configurations hold each layout to its start with a [frozen] table (placement, pins, pin order,
outline and clock tree) and to these goals, set before the layout ECO first ran:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Bound
     - Planned
   * - cells added, removed, moved, resized
     - 0
     - 0
   * - nets rerouted
     - 40
     - 7 (1.7) or 5 (1.5), and the router's rip-ups

Checks
------

The new bench run ``reset_lane_clock`` holds lanes off with LANE_EN, applies core resets of one and of several
cycles, and checks every dac_ck at every core_clk edge. ``make dcal_lp_eco3-lane-clock`` and ``make
dcal_2to1_eco1-lane-clock`` show it failing on the release's RTL and passing on the patched RTL. The sign-off runs it
with the release's other runs. The lane paths, offsets and clocks at SS and FF are compared with the release's (``make
dcal_lp_eco3-lane-compare``, ``make dcal_2to1_eco1-lane-compare``).

ECO 2: runs K1 and C1
=====================

ECO 2 adds the lane hold of DR24 to release 1.4's routed database (*DCAL ECO 2 plan*). One layout run, K1, made it.
The plan's points, the edit and its proof came first, then the layout stage with the plan's bounds already written
as goals. The first layout met every target, so no second run was needed. C1 is the directed run of requests that
meet the LMS commit at 1.0 ns.

K1: the layout ECO
------------------

The patch points took 29 s on release 1.4's routed netlist. Each of the 88 transport flops has one gate in its D cone
that reads the core reset, 84 NOR2 with an active-high input and 4 NAND2 with an active-low one (bits 7 and 15 of C0
and C1), on 10 of the 38 nets of the reset tree. Every one of those nets has 6 to 42 other loads, so no buffer could
be re-driven and the gates' inputs moved. The edited netlist (26 new cells) was proved equal to the patched RTL in
23 s before anything was placed:

::

    [eqcheck] Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 8

The same edit with the four active-low inputs on OR(reset, hold) ended NOT-EQUIVALENT (exit 1), first at
``c0_data[15]``.

The layout stage took 69 s on 8 threads. The first attempt stopped at its placement check, because the lane nets were
already held and the check read their special wiring over the lane cells as blockages (DPL-0033, 367 cells). The
holds now start after placement, just before routing. The stage then reported:

::

    ECO2: 26 cells added, 0 moved or removed, 43 nets to route
    ECO2: 482 lane nets as routed in release 1.4

The placer moved the new cells by at most 2.1 um from their planned places. The lane hold stands at x = 149.5 to
152.0 um, y = 58.1 to 59.4 um. The router ended its own last count at 3,045 violations, all ``Cut Short`` on the 482
held lane nets, where it read the special copy of a wire over the wire itself. Its iterations had ended at 0, the
copies were removed before the database was written, and the sign-off's routing check (router_violations 0) and DRC
deck passed. The post-route repair found every scene within its margins and kept the routed design:

::

    ECO before: WC 96.4 24.2 BC 300.1 6.5 shift_WC 956.7 24.2 shift_BC 976.4 6.5, slew and capacitance violations 0

The final DEF's 482 lane nets have release 1.4's connections and wiring (``scripts/lane_wiring.py``). The stage made
the same database (``e1a4b8cc3d552551``) when it ran again on 8 threads.

The sign-off counts 60 nets rerouted: the 26 new nets, the 17 existing ones that the edit touched, and 17 more that
the router moved while it routed those (15 signal nets and 2 leaves of the scan enable tree). None of
them is a lane net.

The first whole sign-off passed every check but the record, which had no row for ``dcal_lp_eco2`` yet. K1's second
sign-off with ``--record`` wrote it and ended with::

    SIGNOFF PASS dcal_lp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO beside release 1.4
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.4 (dcal_lp, REL7)
     - ECO 2 (dcal_lp_eco2, K1)
   * - Cells added, removed, moved, resized (bound)
     -
     - 26, 0, 0, 0 (40, 0, 0, 0)
   * - Nets rerouted (bound)
     -
     - 60 (90)
   * - Cell area (um2)
     - 7,282.26
     - 7,286.14
   * - Wire length (um)
     - 299,812
     - 300,609
   * - Timed endpoints
     - 23,158
     - 23,174
   * - Worst setup, FF (lane ports), ps
     - +0.5
     - +0.5
   * - Worst hold, SS (lane ports), ps
     - +3.4
     - +3.4
   * - Power in the workload at TT (mW)
     - 61.89
     - 61.90
   * - Scan chains (flops per chain)
     - 353 or 354
     - 353 or 354, chains 4, 7, 9 and 10 one longer
   * - Mutants, by the design file's runs (control draw)
     - REL7's draw
     - 93.3% (70%)

Worst slack by class of path in the functional mode, in ps, from the sign-off runs of release 1.4 in REL10 and of
the ECO in K1 on the same database as REL10's (``make dcal_lp_eco2-slack-classes``):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Class
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - Registers
     - +101.3 / +101.3
     - +23.9 / +24.1
     - +497.0 / +496.8
     - +7.6 / +7.6
   * - Macro pins
     - +428.1 / +428.4
     - +56.9 / +56.9
     - +653.8 / +653.9
     - +4.7 / +4.7
   * - Input ports
     - +191.3 / +191.2
     - +29.4 / +29.4
     - +299.4 / +299.4
     - +10.0 / +10.0
   * - Lane ports
     - +1.2 / +1.1
     - +3.4 / +3.4
     - +0.5 / +0.5
     - +14.3 / +14.3
   * - Clock-gate enables
     - +167.0 / +166.8
     - +141.8 / +141.7
     - +526.7 / +526.7
     - +67.7 / +67.8

Each cell gives release 1.4 first and the ECO second. The worst path of each class is the same in both.

Our lane comparison (``make dcal_lp_eco2-lane-compare``) puts every lane edge's offset and margin within 0.06 ps of
release 1.4's at both corners:

::

    corner  figure                          start     layout   largest change
    SS      offset lowest                  -12.87     -12.88       0.03 ps
    SS      offset highest                  -9.90      -9.90       0.03 ps
    SS      setup margin                     0.99       0.99       0.06 ps
    SS      hold margin                      3.29       3.27       0.03 ps
    SS      lane clock spread                 5.9        6.0        0.1 ps
    SS      core_clk skew                    31.7       31.6        0.1 ps
    SS      core_clk insertion delay        285.2      285.2        0.0 ps
    FF      offset lowest                   -6.81      -6.82       0.03 ps
    FF      offset highest                  -3.07      -3.07       0.03 ps
    FF      setup margin                     0.52       0.52       0.05 ps
    FF      hold margin                     14.30      14.29       0.03 ps
    FF      lane clock spread                 3.6        3.6        0.0 ps
    FF      core_clk skew                    19.8       19.8        0.0 ps
    FF      core_clk insertion delay        168.3      168.3        0.0 ps

Our other checks passed on K1's layout: the clock report at SS and FF, Vt share (SLVT 1.2%), starting utilization
52.6%, scan shift through all 16 chains in both simulators, the views with their timing models' check, the LEF's 337
pins and size against release 1.0's, and the four-state reset run with the hold's state checked.

C1: requests at the LMS commit
------------------------------

``make commit-run`` placed CMD.CALIBRATE and CMD.CAPTURE writes at every distance ``k - c`` from -8 to 4 input cycles
and at -16, -32 and -60 (*DCAL specification*, section Verification), on release 1.0's RTL and bench and on ECO 2's,
each with hclk drifting +4 ps a period from 0.371 ns and -4 ps from 0.629 ns, two trials for each command and
distance in each run. Every distance was reached exactly. Both RTLs gave the same answers:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - k - c
     - Place
     - CMD.CALIBRATE
     - CMD.CAPTURE
   * - -60, -32, -16, -8 to -1
     - before the span
     - ERROR, 4 of 4
     - ERROR, 4 of 4
   * - 0
     - in the span
     - ERROR, 4 of 4
     - ERROR, 4 of 4
   * - 1 to 4
     - after the span
     - OKAY, 4 of 4
     - OKAY, 4 of 4

OKAY in the span never came, because in simulation the bridge always hands an access over on the fourth core_clk
edge, so the span's other answer stays unseen. Without drift a run reached only one residue of ``k - c`` modulo four
(phase 0.371 ns: -5, -1 and 3), because the bench releases the core reset on a core_clk edge timed from hclk. On the
register file that takes requests up to 30 cycles before the commit (``make commit-run-test``) the run failed with 36
mismatches, ERROR at -60 and -32 and OKAY from -16 on::

    MISMATCH [commit] cycle 7227 at 7245.609 ns: CMD 00000004 accepted in input cycle 7212, before the LMS commit in 7217

G0, B1, G1: speed grade 1100
============================

The grade lays out release 1.1's function afresh with core_clk and the lane clocks at 0.909 ns (*DCAL speed grade 1100
plan*). Three runs decided how: G0 showed that release 1.0 still rebuilds to its released database once the constraints
take the period from a variable, B1 ran the released testbench at the grade's period, and G1 is the grade's layout.

G0: release 1.0 with the period from the configuration
------------------------------------------------------

The functional constraints now read the period of core_clk and the lane clocks, and the one-period bounds of the core
reset, the crossings and scan_in, from ``DCAL_CORE_PERIOD_PS``, and take 1000 ps where it is not set. The file's
checksum changed, so ``make final`` (8 threads) rebuilt release 1.0 from synthesis. The routed database came out with
REL1's content hash::

    76fd4072e01840c5f8e1d0ab1cfcef1a6dae989c1bce41782f610564207c9e25  build/dcal/final/dcal.odb

so the change reads the same constraints for release 1.0 as before, and release 1.1 starts from the same database.

B1: the testbench at 0.909 ns
-----------------------------

``signoff run signoff/dcal_1100.toml --only lock,design,bench,coverage,mutants`` ran the twelve runs of release 1.1's
testbench on the patched RTL with ``+period_ns=0.909``. Five passed (workload, swap, tables, reset_short,
disable_abort), with a latency of 10 cycles and 4.0 samples per cycle. Seven stopped, and coverage and mutants, which
need every run to pass, could not run. Each stop was traced in the testbench and the RTL, with the same runs repeated
at 1.0 ns, where all pass. None is a fault of the design:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Cause
   * - datapath, lms, ahb_errors, hreset_mid
     - The bench refuses an hclk phase and drift for which an hclk edge would ever meet a core_clk edge, and it is
       right to. The runs' odd phases and 4 ps drift steps keep the edges apart only while the core half period is an
       even number of ps (500 ps at 1.0 ns). At 0.909 ns it is 455 ps, so every phase is refused before reset. With a
       drift of -10 or +4 ps the same runs pass at 0.909 ns, but the grade keeps the released run list.
   * - latency, scan_mode
     - The SAT sweep takes hclk as exactly four core cycles, and checks where it placed its own sample. At 0.909 ns the
       access lands 22 or 23 cycles after its address phase, and the sweep stops on its own check ("placed its sample
       -9 input cycles from the access, not -8"). The SAT cycle rule is therefore not checked at 0.909 ns. scan_mode
       had passed its scan part first, and it is the only run that toggles scan_clk, so the bench check also misses
       that clock.
   * - resets
     - The core reset is held for 40 core cycles while the accesses are timed in hclk cycles. At 0.909 ns the reset ends
       3.6 ns sooner, the core leaves reset 6.3 ns before the write's address phase, and the write gets OKAY where the
       bench expects ERROR. The interface allows either answer on that hclk edge.

The runs simulate 0.910 ns, because the testbench's half period is rounded to the 1 ps step (the sign-off command
reports "applied 0.91 ns"). Each stop is listed in ``signoff/pending`` with its cause, for the bench, gate-level
simulation, coverage and mutants.

G1: the released flow at 0.909 ns
---------------------------------

``make dcal_1100`` synthesized the patched RTL at 0.909 ns and ran the released flow settings, floorplan, pins, grid,
lane forwarding structure and clock tree included, with nothing changed but the period (8 threads, about 10 minutes to
GDS). Synthesis ended at -35.6 ps in the LMS accumulators with ideal clocks (-4.9 ps for ECO 1's RTL at 1.0 ns), and
the post-CTS repair closed it::

    ECO before: WC 53.1 29.5 BC 237.1 9.4 shift_WC 957.3 29.5 shift_BC 976.6 9.4, slew and capacitance violations 0
    ECO: every scene meets the margins (setup 0, hold 0) and no limit is broken, so the routed design is kept unchanged

The whole sign-off of G1 (``signoff run signoff/dcal_1100.toml``) passed every check of the layout and the
constraints, frozen pins, pin order and outline against release 1.0 included, and left open only the testbench items
of B1, with the figure record still to be written::

    SIGNOFF FAIL dcal_1100 (not signed off): 25 passed; failed: gatesim, record; open: bench, coverage, mutants

.. list-table:: Release 1.1 at 1.0 ns (REL2) and the grade at 0.909 ns (G1), sign-off figures
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - REL2, 1.1
     - G1
   * - Worst setup slack (lane F1 port at FF)
     - +0.7 ps
     - +1.0 ps
   * - Worst setup slack of a register at SS
     - +113.6 ps
     - +60.3 ps (LMS)
   * - Worst hold slack (lane F0 port at SS)
     - +3.7 ps
     - +3.1 ps
   * - Worst hold slack at FF, func and shift
     - +8.5 ps
     - +8.9 ps
   * - Lane offsets at SS, at FF
     - -12.3 to -10.0, -6.5 to -3.3 ps
     - -13.1 to -10.3, -7.0 to -3.5 ps
   * - Lane clock spread at SS, at FF
     - 8.1, 3.9 ps
     - 8.9, 4.8 ps
   * - core_clk skew and insertion delay at SS
     - 21.3, 248.5 ps
     - 22.2, 244.7 ps
   * - Power (TT, workload), IR drop
     - 67.3 mW, 1.00%
     - 73.3 mW, 1.17% (8.2 mV)
   * - Cells, SLVT share, starting utilization
     - 48,555, 1.3%, 52.3%
     - 48,645, 0.8%, 52.4%

The path classes and what each needed are in the plan. No class came closer to its limit than the LMS engine, and the
repair recovered 30 to 150 ps on the logic classes against REL2's slack less the 91 ps of the period. Global routing
ended with no overflow and detailed routing with no violation. Our own checks passed on G1's layout: the clock report
and the lane path report at SS and FF, Vt and utilization, the scan shift on all 16 chains in both simulators, and
the four-state reset check on the patched RTL. The views and their check against flat timing were built.

G1 is the grade's layout, and no further run was made. The lane window margins came out within 0.6 ps of release
1.0's, as expected with the same lane cells. Runs L1 to L3 (*runs/lane_window.rst*) widened them to about 4 ps by
changing the lane cells and the forwarding structure. The grade keeps the released forwarding structure, so that
route was not taken.

Not run or not judged: the testbench items of B1, DRC outside the command's sample of 44 windows (see D2), and any
check of the SAT cycle rule at 0.909 ns.

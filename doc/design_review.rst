DCAL design review
==================

The plan was checked against the requirements by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case are listed. DR1 to DR12 come from that review and DR13 to DR17 from a
second reading of the plan. DR18 to DR23 come from the review of the ECO 1 plan (*DCAL ECO 1 plan*), which was given
only the change as asked for, the interface and that plan. DR24 is a fault of release 1.0 that the testbench of
release 1.1 found. DR25 to DR30 come from the review of the speed grade 1100 plan (*DCAL speed grade 1100 plan*),
which was given only the requirements, the interface and that plan. DR31 to DR40 come from the review of the plan
that makes the testbench hold at any core_clk period (*DCAL testbench*, sections Clock alignment, Clock periods and
Checks), which was given only the requirements, the Verification section of *DCAL specification* and that plan. DR41 is a
gap of the interface that the testbench found at other core_clk periods (run B5). DR42 to DR48 come from the review
of the low-power revision's plan (*DCAL low-power revision plan*), which was given only the requirements, the
interface and that plan. DR49 to DR52 come from the review of the 2:1 derivative's plan (*DCAL 2:1 derivative
plan*), which was given only the requirements, the interface and that plan. DR53 and DR54 come from the review of
the ECO 2 plan (*DCAL ECO 2 plan*), which read the requirements, the released project and that plan without running
anything. The design or its documents now handle each of them. Entry into and exit from scan shift (forwarded clocks
held low, clock muxes set by case analysis, chains through synchronizers in order) gave no fault that could be shown.

Testbench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With ten stages the FIR's unit tap at ``k0`` already makes lanes 2 and 3 leave after 11 cycles at
       ``TAPS = 6``, so the eleventh cycle held in reserve does not exist.
     - high
     - Nine stages from input register to launch flop. The latency is ``36 + k0`` samples, 9 or 10 cycles by lane,
       and the coarse delay is at most 44 samples.
     - ``+test=latency``, every lane and every coarse delay setting
   * - DR2
     - The taps act at the first FIR stage and the offset three stages later, so at each swap 12 samples mix old taps
       with the new offset. With old 1.000 and +4, new 1.010 and -6, a residual of 400 gives 394, which neither set
       produces.
     - medium
     - The offset and the rounding constant are rows of the same compressor tree as the taps.
     - ``+test=swap``, every sample around the boundary against the model
   * - DR3
     - Tables indexed by input lane, while sample ``n`` is converted by coarse DAC phase ``(n + D) mod 4``. At
       ``D = 42`` lane 0 lands on phase 2, and a sample of 4,200 comes out 10 LSB low, an error the LMS can't remove.
     - high
     - Each table holds one coarse DAC phase, the hardware routes each code to the table of its phase, and
       ``D mod 4`` changes only while disabled.
     - ``+test=datapath`` with different levels per phase and ``D mod 4`` not 0
   * - DR4
     - The kit's SRAM models OR a write into the old word and start unknown, so a table load stays X in four-state
       simulation and repeated captures pile up in two-state simulation.
     - medium
     - Our own SRAM model, in which a write replaces the word, for RTL and netlist simulation.
     - ``+test=tables`` (one word written twice and read back), ``+test=lms`` (two capture and LMS passes)
   * - DR5
     - A swap that exchanges the banks gives the LMS engine a set from two passes ago, so the updates split into two
       chains and half are lost.
     - low
     - A swap copies shadow into active and leaves the shadow as it was.
     - ``+test=lms``, several passes checked against the model pass by pass
   * - DR6
     - Writing a whole set through the bridge (28 words at ``TAPS = 6``) takes longer than the 512 ns frame, so a
       boundary falls inside most loads and a half-written set goes live.
     - medium
     - Swap only at the first boundary after a commit, from the LMS engine or from software. Shadow writes get ERROR
       while a commit is pending.
     - ``+test=swap`` (a slow load across several boundaries), ``+test=ahb_errors``
   * - DR7
     - hresetn used directly as a synchronous reset, falling close to an edge, resets the AHB state machine but not the
       request flop, and the core performs a write the master never issued.
     - medium
     - The front end is reset while hresetn and its own synchronized copy are both low, hresetn stays low for at least
       three hclk cycles, and the core leaves reset on the second or third edge.
     - ``+test=resets``, ``+test=hreset_mid``, sign-off crossings check
   * - DR8
     - With a synchronous reset to zero the coarse lanes drive code 0x00, negative full scale, during reset and for the
       length of the coarse delay after it.
     - low
     - The coarse delay line and the coarse launch flops reset to 0x80, the fine lanes to 0.
     - ``+test=resets``, lane outputs during and after a core reset in mid-traffic
   * - DR9
     - OCV on both unshared lane paths (about 120 ps each with LVT at SS) and the 30 and 8 ps uncertainty leave a
       data-to-clock window of -15 to -7 ps, so a matched lane fails by 7 ps on every bit.
     - high
     - SLVT launch flops and BUFx6f port buffers (estimated window -18.7 to -3.3 ps at SS), clock side built about
       11 ps slower than the data, equal launch-flop loads. As built the window of a bit at SS is -16.6 to -7.5 ps in
       C0 and -16.1 to -8.9 ps in F1, because the early analysis also takes the smallest pin loads (up to 5.9 ps on
       the setup side). The smallest margin is FF setup, 0.8 ps in F1, since the offset shrinks with the cell delays
       while the window stays near -12 ps (*DCAL specification*, Clocks in the layout).
     - Lane path report (``make lane-paths``) and clock report (``make clock-report``) on the routed, extracted
       database at SS and FF, per bit, and sign-off timing of the lane ports (runs R2, F1 to F5). Layout changes that
       widen the window were tried (runs L1 to L4b) and not taken.
   * - DR10
     - The stage budget of 845 ps took the clock-to-output at TT and left out skew and clock OCV, so a stage between
       regions filled to it fails at SS by 50 to 126 ps.
     - medium
     - About 720 ps between regions and 790 ps inside one. FIR 1 only carries the residual.
     - Placed timing at SS of the first netlist, with scan flops, clock gates, OCV and uncertainty (runs P1 to P5)
   * - DR11
     - Pin-facing macro pairs need 14 um channels, so the rows are about 62 and 95 um long, and a macro flush with the
       west edge puts its registers more than 20 um from their pins.
     - medium
     - A 16 um cell strip on the west edge, both rows east of it, LMS engine east of the capture row, observation pins
       north of the capture row.
     - Floorplan check in CI (keep-outs, pin sides, macro orientation, channel widths), placed design of the first
       netlist (run P5)
   * - DR12
     - All eight macros sit in the west half (about 30 mW), and a single source point per bump reads 2 to 2.6% drop,
       over the 2% limit.
     - low
     - Each bump is fed as points on the M9 straps under its 16 um pad, and M8 and M9 are at least as dense over the
       macro rows as over the logic.
     - Sign-off IR run with the bump array as sources (runs F2, F3, 1.0% drop), drop maps in the run record
   * - DR13
     - LMS updates smaller than one coefficient LSB are lost, because the shadow holds no fraction. Near convergence
       every pass asks for less than half an LSB (0.05% of gain), the update rounds to 0, and the tap stops short of
       its target.
     - medium
     - The shadow taps and offsets keep 8 fraction bits, and the swap rounds them to 12 bits and saturates.
     - ``+test=lms``, a pass whose updates are below one LSB, against the model
   * - DR14
     - A software commit written while the LMS engine is halfway through its shadow writes swaps in a set with new
       values in some taps and old ones in others.
     - high
     - The LMS engine owns the shadow set from its first write to the swap. AHB shadow writes and commits get ERROR
       meanwhile, and the engine starts writing only when no commit is pending.
     - ``+test=swap``, ``+test=lms``, ``+test=ahb_errors``
   * - DR15
     - hresetn falls between the address and data phases of a write. The master in reset drives hwdata to 0, and the
       front end, whose reset arrives two edges later, passes the write to a core register (a write of 0 to CTRL turns
       the datapath off).
     - medium
     - Each transfer is held until the reset synchronizer shows that the pin was still high one hclk edge after the
       data was taken, and is discarded otherwise.
     - ``+test=hreset_mid``
   * - DR16
     - ENABLE is cleared during a capture. From then on the samples enter as code 0x80 with residual 0, and the
       corrupted capture still updates the coefficients and commits them.
     - medium
     - Clearing ENABLE aborts the capture and the LMS pass and cancels an LMS commit that has not been swapped. A
       capture starts only after a whole enabled frame.
     - ``+test=disable_abort``
   * - DR17
     - core_rst_n has no minimum low time. A reset of two core cycles clears the acknowledge of a write that the AHB
       side has half seen. With the request still up, a bridge that simply restarts performs the write again, and
       its second acknowledge, still in the AHB side's synchronizer, ends the next transfer, a table read, before its
       data is back, so the read returns old data with OKAY.
     - medium
     - None needed as built. After its reset the core side answers a request that is already up with ERROR and
       performs only a request that rises after it has seen the request line low, so nothing is performed twice. The
       AHB side raises its next request at least five hclk cycles after the last one fell, and only while its
       synchronized acknowledge is low, so a late acknowledge cannot end it. The rule is in *DCAL interface*,
       section Resets.
     - ``+test=reset_short``: resets of 1, 2, 3 and 5 cycles at every core cycle of a register write followed by a
       table read and by a shadow read, judged by the model's rule
   * - DR18
     - The plan wrote the flag update as ``sat & ~(write ? wdata[3:0] : 0)``, which does not limit the clear to a write
       of SAT. Written so, a write of 0x4 to CMD (CALIBRATE) clears a saturation of lane 2 taken during the capture,
       and firmware trusts the capture.
     - medium
     - The plan now states that only a performed write to SAT clears, as the RTL patch and the gate-level change
       already did (the clear is gated by the decode of 0x0024).
     - ECO testbench: writes with bits 3:0 set to every other writable register leave SAT as it was; ``make
       eco1-mutants`` (a clear by any write)
   * - DR19
     - The kit's scan flop has no reset pin, so a synchronous reset sits in the D logic, and an OR into
       ``rsp_rdata[3:0]`` or an AND into ``rsp_error`` placed after it would override a reset that meets a read of
       SAT.
     - none
     - No change: ``rsp_rdata`` and ``rsp_error`` have no reset in the register file. They hold the last response,
       and the bridge ends an access that meets a core reset with ERROR. The edited netlist and the patched RTL
       agree in that cycle too.
     - The equivalence proof (``make eco1-equivalence``) and sign-off equiv and rtl on the ECO's netlist against the
       patched RTL
   * - DR20
     - The reset value of the coarse delay is 38, so ``D mod 4 = 2``, where ``(p + D) mod 4`` and ``(p - D) mod 4`` are
       equal. A lane select turned the wrong way passes every test at 36, 38, 40 and 44, and the proofs then prove
       the netlist equal to a wrong RTL. At D = 37 lane 3 must set bit 3 and the wrong select sets bit 1. The limits
       were also loose: 8191 and -8192 must not flag, 8192 and -8193 must.
     - medium
     - The ECO testbench runs every lane at a coarse delay of each residue mod 4, with differences of 8191, 8192,
       -8192 and -8193, a saturating zero sample of a cycle without smp_valid, and ENABLE cleared with saturations
       in flight.
     - ECO testbench; ``make eco1-mutants`` (select turned, each limit moved by one)
   * - DR21
     - Each new cell takes the place of fill or decap cells, and the gaps are filled again, while the targets allowed
       no removed cell and 16 added cells beyond the 58 of the ECO.
     - medium
     - Fill and decap cells carry no logic, and sign-off's check of a frozen layout leaves them out (a trial on the
       1.0 layout with fill cells removed and renamed reported no change). The plan says so, and the figures count
       logic cells only.
     - Sign-off frozen and goals on the ECO's layout, and the ECO's log
   * - DR22
     - The hold budget claimed two gates on every new D path, but ``~run_s2`` and the reset reach the new flops through
       one gate, and it left out the SI behind each new register and the D of ``rsp_rdata[3:0]``. With hold
       buffers at all of them the ECO would own more nets than the target allowed.
     - low
     - The new paths end at 29 pins, the repair may add one buffer at each, and the targets were raised before the
       layout ECO first ran: 87 cells added (58 and 29) and 189 nets rerouted (120, 29 and 40).
     - Hold at FF in both modes in the ECO's sign-off; the ECO's log; ``make scan-sim``
   * - DR23
     - The plan took each new register's clock from its chain neighbour, which is chosen for the balance of the
       chains. Such a flop can be far away, or behind a clock gate or on hclk, and a flag on a gated leaf would miss
       one-cycle saturations while the gate is off.
     - low
     - The clock and scan enable come from the nearest flop of the core units on a leaf reached from the core_clk
       mux through buffers only, apart from the chain neighbour. The ECO's log lists each new register's clock net.
     - Sign-off crossings and clocks on the ECO's layout, and the ECO's log
   * - DR24
     - The interface said that after a core reset the lanes drive 0x80 and 0 for the length of the pipeline. A
       synchronized reset of one or two cycles while ENABLE is 1 clears the launch flops and the coarse delay, but
       the samples already in the coarse-code units and the FIR stages, which have no reset, still leave on the lanes
       after it ends. Release 1.0 does the same. Its ``reset_short`` run has ENABLE at 0, and its ``resets`` run
       holds the reset long enough, so neither saw it.
     - low
     - None in releases 1.1 to 1.4, which state the behaviour in the interface (section Resets). Fixed in the 2:1
       derivative (release 1.5) by a lane hold: the transport stages load the reset codes for the first eight
       edges after every core reset (*DCAL 2:1 derivative plan*, section DR24 fix), and in the 3:2 slot by ECO 2
       (release 1.7), which adds the same hold to release 1.4's routed database (*DCAL ECO 2 plan*). Resets of one
       to three cycles leak in releases 1.0 to 1.4 (DR51).
     - ECO testbench, ``+test=resets``: one- and two-cycle core resets while every lane saturates, with the lane
       comparison left out for 16 cycles after them, as its README says. In the derivative's bench the same run
       resets for one, two and three cycles with every lane compared throughout, and the run ``reset_hold``, which
       ``make dcal_2to1-dr24`` shows failing on release 1.4's RTL and passing on the derivative's, adds 79 more
   * - DR25
     - The capture and register file, the bridge's core side and the transport class came out with as much slack at
       0.909 ns as at 1.0 ns or more, although the period lost 91 ps. Were any of them still checked against a bound
       written as 1.0 ns, the register file would hold only +22.8 ps and be the smallest register margin.
     - medium
     - No fault once checked. The period of core_clk, the lane clocks and every one-period bound in the functional
       constraints come from one variable, and the grade's sign-off times every core_clk path against 909 ps
       (figure ``period_ns`` 0.909). The slack came back because the repair worked on those paths at the shorter
       period. The plan now says which check bounds each class.
     - Sign-off slack and sdc of the grade; the plan's class table
   * - DR26
     - The plan gave the DAC 454.5 - 35 = 419.5 ps on each side of the rising dac_ck edge, but every lane check is
       made against the falling edge. The rising edge comes from the falling edge of core_clk and passes the tree
       and the lane cells with other delays, and 15 ps of difference would leave 404.5 ps.
     - medium
     - The clock report now gives each dac_ck's rising edge as well. At SS it comes 12.8 ps (C0, C1) and 6.4 to
       6.5 ps (F0, F1) after the half period plus the falling edge's latency, and 3.5 to 4.1 ps at FF. Release 1.1
       has the same, 7.6 to 13.9 ps at SS. The data sheet counts the eye and the shortest high time of dac_ck from
       the measured edges.
     - ``make clock-report`` at SS and FF; the east interface data sheet
   * - DR27
     - A write of a lane enable must not cut a dac_ck pulse short. The forwarding gate's hold input must settle
       within half a period, 454.5 ps instead of 500 ps, and the class table had no row for it.
     - low
     - No fault. Both are timed with no exception: the lane clock gate's enable against the next rising edge
       (+601 ps at SS in run G1) and the forwarding gate's hold input by the clock gating check against the half
       period (+338 ps at placement in G1).
     - Sign-off slack (gating checks included) of the grade
   * - DR28
     - Settings counted in core cycles stand for other times at 1.1 GHz. A loop delay of 6.0 ns outside the block
       takes CAP_LAG = 6 at 1.0 GHz but 7 at 1.1 GHz, and firmware that keeps the old value pairs every residual
       with an observation four samples away. CAP_LAG then reaches 231.8 ns and the coarse delay's range is
       -455 to +1364 ps around its nominal setting.
     - medium
     - The integration notes list every setting that counts cycles or samples with its range at 1.1 GHz, and ask
       firmware to measure CAP_LAG on the grade rather than carry it over.
     - Integration notes, Release 1.2. No testbench run models a loop delay fixed in ns, because the grade keeps the
       released testbench
   * - DR29
     - A synchronizer flop has one period less clock to output and setup to settle: 804 ps in place of 895 ps. Its
       mean time between failures falls by exp(91 ps / tau) x 1.1, 23 times for a tau of 30 ps, and the plan gave
       no figure at either clock.
     - low
     - The kit gives no settling constants for its flops, so no failure rate can be computed at either clock. The
       plan states the settling time at both and that it was not computed. The synchronizers are the released
       two-flop cells.
     - Not covered. Sign-off crossings shows that the structure is unchanged
   * - DR30
     - The interface named core_clk at 1.0 GHz, and ID reads the same value in releases 1.0, 1.1 and the grade, so
       firmware that serves both grades has nothing in the block that tells it which time figures apply.
     - low
     - The interface names the grade's clock. ID stays as released, because the grade takes release 1.1's RTL
       unchanged, and the integration notes say that firmware takes the grade from the chip's clock configuration.
     - Integration notes and interface, Release 1.2. Not covered by a test
   * - DR31
     - A drift can lock hclk to core_clk at a period in the range. At 0.91 ns a 4.004 ns hclk is 22 core cycles per 5
       hclk cycles and meets 5 points, so the run is refused, and at 45 periods (0.924, 0.99 and 1.008 ns among them)
       neither +4 nor -4 ps reaches 100 points.
     - medium
     - The bench refused a locked drift rather than run it, as the plan said, and the testbench README said that a
       multiple of 4 ps up to 12 ps reaches 100 points at any period. Run B5 replaced the refusal by a printed count,
       so that every released run keeps its drift at any period.
     - Runs at 0.91 ns with +4 ps print 5 points and pass (run B5)
   * - DR32
     - The plusarg table said that at a period whose half is not a multiple of 100 ps any phase of whole picoseconds
       keeps hclk off the grid. At 0.909 ns the default phase of 0.37 ns with -4 ps puts an hclk edge on a grid copy
       at 40.330 ns, and drifts of 2, 6, 14 or 18 ps meet the grid at every phase of whole picoseconds.
     - medium
     - The table now gives one rule for every period: a phase of an odd number of picoseconds and a drift that is a
       multiple of 4 ps. The refusal itself was right and is unchanged.
     - ``+test=datapath +hclk_phase_ns=0.37 +hclk_drift_ps=-4 +period_ns=0.909`` is refused
   * - DR33
     - The hresetn falls of ``hreset_mid`` (as many as core_clk cycles cover the hclk period less 0.3 ns, a period
       apart) leave more than a period without a fall across the hclk edge at 398 periods: at 0.75 ns falls at 0.30
       to 3.30 ns, and a 1.0 ns gap to the next edge's first fall.
     - medium
     - As many falls as core_clk cycles cover 4.0 ns, the first at most 0.3 ns after the edge, at most a period
       apart, the last 0.25 ns before the next edge. At 1.0 ns that is 0.3, 1.3, 2.3 and 3.3 ns as released. The run
       stops if the gap across the edge exceeds a period plus the largest drift. At short periods the sweep's words
       serve again with data of their own trial.
     - ``hreset_mid`` and ``sat_hreset`` at 1.0 and 0.909 ns; ``hreset_mid`` passes at 0.4, 0.75 and 1.3 ns
       (run B2)
   * - DR34
     - The README said that every input reaches the design at least 100 ps before the edge that samples it. A core
       input driven a quarter period after the falling edge is copied up to 100 ps later, so the margin is 70 ps at
       0.4 ns and under 1 ps at 0.401 ns.
     - medium
     - The README now gives the bound: a quarter period less the wait for the next copy, 127.75 ps at 0.909 ns and
       170 ps at 1.0 ns. The RTL and gate-level runs are without delays, so no check depends on it.
     - Not covered by a test; the gate-level runs of the sign-off command have no delays
   * - DR35
     - The range's ends contradicted item 5 of the plan, which said "only above 0.4 ns" and "only below 1.5 ns" while
       both ends are taken.
     - low
     - The README gives the range as 0.4 to 1.5 ns inclusive, with the margin at 0.4 ns, and says that the scan_mode
       switch tries again in the next hclk cycle where the first one fails. Run B5 later raised the lower end to
       0.55 ns, where a frame still holds the transfers that the runs make before a swap.
     - ``scan_mode`` passes at 0.4 and 1.5 ns (run B2) and from 0.55 to 1.5 ns (run B5)
   * - DR36
     - The reference signature of the SAT sweep had no rule for a tie, and ties occur at 190 periods (two signatures
       at 19 of 91 points at 0.91 ns).
     - low
     - Of equally common signatures the sweep takes the one that the run's hclk edges reach first. It is taken once
       per sweep, so the FRAME reads and the sweep always use the same one, and the run prints it with its share.
     - ``latency`` and ``scan_mode`` print the reference and its share of the points
   * - DR37
     - At a period that divides 4.0 ns without drift every hclk edge meets the same point, and for a 50 ps band of
       phases an input cycle starts within the 50 ps in which the bench looks for the address phase, so no edge has a
       signature. At 1.0 ns with a phase of 0.211 ns the SAT sweep stops.
     - low
     - The plusarg table names the band. The run stops with ``bench: no hclk edge of this run can start a timed
       access`` rather than test the wrong cycle.
     - ``+test=latency +hclk_phase_ns=0.211 +period_ns=1.0`` stops on that check
   * - DR38
     - Item 2 of the plan said the released refusal took the core_clk edges as multiples of 500 ps, which would not
       refuse -4 ps at 0.909 ns. It took multiples of the simulated half period, 455 ps there.
     - low
     - Text corrected.
     - None needed
   * - DR39
     - The placement check of ``resets`` had no lower bound, so a write whose address phase came before the pin rose
       would pass it, although that write tests a reset in progress and not the first edge after release.
     - low
     - The address phase must come more than 0.1 ns (the pin's copy) and less than one hclk period after the bench
       drives the pin high. Run B5 widened the upper bound by the same 0.1 ns, because the first hclk edge after the
       copy can come up to that much later than one period after the pin, and made the write wait whole hclk cycles
       where it would come before the pin rises.
     - ``resets`` at 1.0 and 0.909 ns, and from 0.55 to 1.5 ns (run B5)
   * - DR40
     - "A whole number of picoseconds" is not defined for a real plusarg: 0.541 ns is 54100.00000000001 ticks in
       double precision.
     - low
     - The README says that a period within 0.001 ps of whole picoseconds is taken and rounded to ticks, and others
       are refused.
     - ``make dcal_1100-bench-refuse`` (0.9095 ns refused)
   * - DR41
     - Neither the interface nor the testbench said what happens when ENABLE takes effect in the cycle of the LMS
       engine's last shadow write. The design makes that write and the commit, counts the commit in PASS_COUNT,
       cancels it at once and sets ABORTED, because the pass is still running in that cycle. ``disable_abort`` moves
       its clearing write by halves, met that cycle at 5 of 191 periods from 0.55 to 1.5 ns and expected STATUS 0x10.
     - low
     - The interface states the outcome (section Requests that meet), and the bench takes STATUS 0x20 where PASS_COUNT
       has the commit and the shadow holds the whole set. The design is released and keeps this behaviour.
     - ``disable_abort`` at 0.595, 0.635, 0.67, 0.68 and 0.69 ns (run B5)
   * - DR42
     - The plan listed the capture counters' enable as a start, a sweep start (``lms_go``), a waiting or running
       channel or a register-file read. Read as written, ``lms_go`` is one cycle, so from the second cycle of a sweep no
       term holds, the word address freezes and the engine reads one word 511 times.
     - high
     - No fault in the RTL, where ``lms_go`` sets ``running`` for the whole sweep as a start sets it for a capture. The
       plan now says so. The gate stays, since it saves its 34 flops' clock in two thirds of the cycles.
     - ``lms`` and ``workload`` with the clock-gate watch, mutant ``count_gate_without_running`` (caught), the RTL
       proof
   * - DR43
     - The product and sum enables had no reset term, and none of their registers has a reset, so after a core reset
       their enables are built from unknown registers. In four-state simulation they stay unknown and keep the
       groups unknown.
     - medium
     - A core reset opens both LMS gates, so that the groups load their idle state during the reset. The capture
       counters have no reset in release 1.1, and every term of their enable is a reset flag. The four-state reset
       check had found the same fault in the RTL before the review, and it now checks every gate's enable.
     - ``make dcal_lp-reset``, which fails on the RTL without the reset terms (``make dcal_lp-reset-test``), the RTL
       proof
   * - DR44
     - Response loads after the request cycle were not visibly covered: a table read answered several cycles after
       ENABLE is cleared, and the ERROR answer to a request already up when a short core reset ends, load the
       response registers in cycles that the plan's terms did not obviously include.
     - medium
     - No fault in the RTL. The response registers load only on ``req_valid`` (one cycle for each access, ERROR
       answers included) or while ``wait_table`` or ``wait_capture`` holds (from the request until the unit answers),
       and the gate's enable is made of those same terms. The plan now defines them.
     - The RTL proof, ``tables``, ``ahb_errors``, ``resets`` and ``reset_short`` with the clock-gate watch, mutant
       ``regs_gate_without_table_wait`` (caught)
   * - DR45
     - Only the proof checked the enables, its bad input dropped the easiest term, and a gate that runs a group when it
       could stop changes no port. Dropping the carry term, for example, would be seen only when the last product of a
       pass carries out of a low half.
     - medium
     - A clock-gate watch, bound into the units in our own build of the revision's bench, checks on every edge that
       each gate pulses only when its group may load and always when it must. It catches 14 of 16 mutants of the
       enables. The sign-off bench may not reach inside the design, so five such mutants stay survivors of the
       sign-off's draw.
     - ``make dcal_lp-gate-watch`` (15 runs), ``make dcal_lp-mutants``: 14 of 16 caught, and two dropped terms of
       the product gate's enable listed as equivalent at the ports by reasoning only (release 1.4's record said 16
       caught, a fault of the mutant script corrected in release 1.5)
   * - DR46
     - The power figures were loose: 15% of 18.69 mW gives 64.47 mW while the goal of 64.4 mW needs 2.87 mW (15.4%),
       the macro column adds the specification's assumed macro power to their Liberty power, not every flop is on
       core_clk, and the product group loads every cycle in release 1.1.
     - low
     - Text corrected. The macro figure stays as sign-off computes it for every release, so that the revision's figure
       compares with release 1.1's. The product group's load cycles are the cycles away from its idle state.
     - Sign-off ``power`` and ``make power-kinds`` on the revision's layout
   * - DR47
     - The static IR drop is analysed with the workload's average activity, but during an LMS pass the gated groups run
       every cycle, as in release 1.1, with the gates and their enable logic on top, so a pass draws a little more than
       release 1.1's pass.
     - low
     - None in the design. Run W1 analysed the window of the first LMS sweep (11,300 to 11,800 ns) on both layouts:
       the revision draws 69.4 mW there against release 1.1's 71.2 mW, because the coefficient sets and the register
       file stay gated, and its drop is 1.03% against 1.05%.
     - ``make dcal_lp-pass-ir`` (run W1), sign-off ``ir`` on the revision's layout
   * - DR48
     - The widest enable, the comparison of 1,450 product bits, needs five or six levels of logic, not four or five.
     - low
     - Text corrected. The gate's clock pin stands ahead of its branch, and the timer checks each gate's enable against
       that pin at SS and FF. In REL7 the worst enable setup slack is +167.0 ps at SS (the product gate) and the
       worst hold slack +122.7 ps at FF.
     - Sign-off ``slack`` at SS and FF, whose endpoints include every gate's enable
   * - DR49
     - The plan's north-west region could not hold what it listed: the LMS engine alone needed 5,690 um2 at the
       placement density against 5,500 um2 of rows, the register file and bridge came on top, and the area figures
       mixed the synthesized and the routed netlist.
     - medium
     - Region table rebuilt from release 1.4's routed cells (REL7, 7,282 um2), counting the capture channels that
       open into the LMS engine's region (6,240 um2 of rows for 6,000 needed) and putting the register file and
       bridge outside it. At the first placement (run T1) 2,101 of the LMS engine's 2,556 registers stood in that
       region and 283 in the west strip, and the register file and bridge went where the LMS and FIR regions meet.
     - Run T1, registers by region from the placed DEF, and the floorplan check
   * - DR50
     - After a one-cycle core reset the stage-3 registers, which have no reset, would carry a saturated sample
       from before the reset into SAT.
     - none
     - No fault. The saturation flags at stage 3 and the enable marks of stages 0 to 2 have a synchronous reset, so
       the flag that the first edge after a one-cycle reset takes is 0. The plan now says which stage-3 registers
       have a reset.
     - ECO testbench, ``+test=resets``, which reads SAT after one- and two-cycle resets that meet saturating
       samples, on the derivative's RTL in every sign-off and CI bench run
   * - DR51
     - A synchronized reset of three cycles also leaks: stage 5 takes a word from before the reset on the first
       reset edge, and it reaches stage 7 on the third, so the interface's "one or two cycles" was short, and a run
       of one and two cycles would not show the fix for three.
     - low
     - The interface says one to three cycles for releases 1.0 to 1.4. ``reset_hold`` runs synchronized resets of
       exactly 1, 2, 3, 4, 5, 8 and 12 cycles, each checked by the bench's own copy of the synchronizer.
     - ``make dcal_2to1-dr24``: on release 1.4's RTL the run stops at its first words from before a one-cycle
       reset, and on the derivative's no word differs through 79 resets of one to twelve cycles. The leak after
       three cycles rests on the review's analysis.
   * - DR52
     - ENABLE is 0 after a core reset, so every word after the hold is idle too, and any hold from six to about
       sixteen edges gives the same ports. A hold one edge short or long passes every port check, and the
       interface's "first word in output cycle 9" cannot be seen at the ports.
     - low
     - The interface says what the ports show (idle codes until the first sample taken with ENABLE set arrives). A
       hold watch bound into the lane hold in our own bench build checks that the hold covers exactly the first eight
       edges after every core reset. The sign-off bench may not reach inside the design, so the watch is not part
       of it.
     - ``make dcal_2to1-gate-watch`` (every run, 80 resets in ``reset_hold``) and ``make dcal_2to1-mutants``, which
       must catch the hold one edge short and one edge long
   * - DR53
     - The plan put the hold flops beside the lanes and ran the new net along them. Scan stitching would then link a
       new flop behind a launch flop, which adds a load to the launch flop's output net (the lane's data net), and
       the router moves the wires next to the new net. Release 1.4 keeps +0.5 ps of setup at FF on the lane ports,
       about 1 fF of coupling, and the ECO's repair leaves the lane cells alone, so output setup at FF in func fails
       with nothing left to fix it.
     - high
     - The new cells go into free sites among the transport flops (about x = 150 um), west of the launch flops
       (about 175 um). They take their clock from an ungated transport-stage leaf of core_clk, and their scan links
       join only core flops outside the lanes. Every lane net is held as routed while the router works.
     - ``make dcal_lp_eco2``, whose ECO stage fails if the wiring of any lane net differs from release 1.4's
       database, the lane paths at SS and FF beside release 1.4's (``make dcal_lp_eco2-reports``), and sign-off
       timing of the lane ports
   * - DR54
     - The plan said that only the reset inputs of the 88 transport flops ``data_s8`` move. These are scan flops with
       no reset pin, so the reset is one input of a gate in each bit's D logic, and of either polarity, because bits
       7 and 15 of the coarse lanes reset to 1 and the reset tree carries inverters. An active-low reset input of a
       NAND moved onto OR(reset, hold) holds the coarse MSBs at 1 in normal operation.
     - high
     - The ECO traces the 88 D cones in release 1.4's netlist and lists each gate's reset input with its polarity.
       Active-high inputs are driven from OR(reset, hold) and active-low ones from NOR(reset, hold), or a reset
       buffer that feeds only ``data_s8`` gates is driven instead. Every other load of the core reset stays where it
       is, and the edited netlist is proved equal to the patched RTL's synthesis before placement.
     - The ECO's patch points, which list each of the 88 gates with its reset input and polarity (84 active-high
       inputs of NOR2 gates, and 4 active-low inputs of NAND2 gates on bits 7 and 15 of the coarse lanes). The proof
       of the edited netlist against the patched RTL before placement (``make dcal_lp_eco2-edit-proof``), which
       ``make dcal_lp_eco2-edit-proof-test`` shows failing on an edit that moves an active-low input onto
       OR(reset, hold). Sign-off equivalence on the ECO's netlist, and the derivative's runs ``reset_hold`` and
       ``resets`` on the ECO

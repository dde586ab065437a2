B2 to B6: the testbench at any core_clk period
==============================================

Run B1 had left seven of the twelve runs of the 1100 grade stopped at 0.909 ns on the testbench's own 1.0 ns
assumptions. B2 is the reworked testbench on the grade and on releases 1.0 and 1.1, B3 the same bench across other
periods, B4 the three SAT runs that ECO 1 had left untested, and B5 both benches at every period of the range in
steps of 5 ps. B6 repeats B5 with an exact check of a request that meets the LMS commit. Every run here used
Verilator 5.046 on the committed sources, with 4 threads per build, except where B6 says otherwise.

B2: the grade's twelve runs at 0.909 ns
---------------------------------------

A line-by-line reading of the testbench and of ECO 1's patch found ten times and ratios taken as fixed (*DCAL
testbench*, section Clock periods), and a review of that plan found ten more faults in it (DR31 to DR40). With the
changes, the twelve runs of ``eco/dcal_1100.json`` pass at ``+period_ns=0.909``, which now simulates 909 ps, each with
its released hclk phase and drift:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - B1 (released bench)
     - B2
   * - workload, swap, tables, reset_short, disable_abort
     - pass
     - pass
   * - datapath, lms, ahb_errors, hreset_mid
     - refused before reset (-4 ps drift)
     - pass
   * - latency, scan_mode
     - stop in the SAT sweep ("placed its sample -9 input cycles from the access, not -8")
     - pass
   * - resets
     - the write expected refused gets OKAY
     - pass
   * - Simulated period
     - 0.910 ns
     - 0.909 ns

The runs end between 21 us (resets, workload) and 119 us (reset_short) of simulated time, and take 21.6 s in series
with the three SAT runs of B4. The SAT sweep takes the signature ``9 0 5 9 14 18``, which 183 of the 909 points that
hclk reaches share, and measures 9 input cycles from the starting edge to the address phase and 22 from there to the
access. At 1.0 ns it measures 8 and 21, the released constants. The resets run holds core_rst_n for 45 cycles (40.905
ns) and its write gets ERROR on the first hclk edge after the pin rises.

``make bench-trace`` then compared the port trace of every run of release 1.0 and of ECO 1 at 1.0 ns with the released
bench's (digests generated from commit ``c2691f7``)::

    PASS 24 runs: 24 same, 0 differ, 0 missing, 0 fail the bench, 0 unparsed lines

and ``make bench-trace-test`` saw the comparison fail on the reseeded workload run. The comparison was repeated after
every change to the bench, and passed each time.

The sign-off command's function checks on the reworked bench (``--only lock,design,bench,coverage,mutants,gatesim``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - dcal
     - dcal_eco1
     - dcal_1100
   * - bench
     - 17 of 17 items
     - 17 of 17 items
     - 17 of 17 items (0.909 ns applied)
   * - coverage
     - pass
     - pass, 100% by the design's bench alone
     - pass, 100% by the design's bench alone
   * - gatesim
     - 24 of 24
     - 24 of 24
     - 24 of 24
   * - mutants, all
     - 30 of 30
     - 29 of 30 (survivor 28)
     - 29 of 30 (survivor 28)
   * - mutants, control
     - 19 of 20 (104; 97 set aside)
     - 18 of 20 (survivors 97, 104)
     - 19 of 20 (104; 97 set aside)

In release 1.2 the control draw of both ECO 1 and release 1.0 caught 19 of 20, with 97 set aside by the command's
rule for logic that changes only idle or unused values and 104 surviving. In B2 the command set 97 aside for release
1.0 and for the grade, whose RTL is ECO 1's, but left it a survivor in the run of ECO 1, and in a first run of release
1.0, both made while other simulations loaded the machine. The command keeps a mutant whose analysis does not finish within its time as a survivor, and 97's
change (the request's address reloaded while no request is seen) is of the same kind as 104's, which no legal bus
transfer can show (*DCAL testbench*, section Cases not checked). No run was changed for it. The release runs REL5 and
REL6 give the figures that bind.

B3: other periods
-----------------

The same bench ran every run of ECO 1, the SAT runs included, at seven periods with the runs' released hclk settings:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Period
     - Runs passed
     - Runs that did not
   * - 0.4 ns
     - 11 of 15
     - sat_hreset and sat_enable refused (a -24 ps drift meets 50 points), ahb_errors (a command expected refused
       gets OKAY), swap (COUNT one commit higher than the model)
   * - 0.75 ns
     - 15 of 15
     -
   * - 0.8 ns
     - 15 of 15
     - (a first sweep hung latency and scan_mode, see below)
   * - 0.909 ns
     - 15 of 15
     -
   * - 1.0 ns
     - 15 of 15
     -
   * - 1.2 ns
     - 13 of 15
     - ahb_errors (commands got the other answer than expected, then COUNT and lane mismatches), tables (stops on
       its own check that ENABLE was set too close to a frame boundary)
   * - 1.5 ns
     - 14 of 15
     - ahb_errors (as at 1.2 ns)

The first sweep also hung latency and scan_mode at 0.8 ns in the SAT sweep. The signature rule took hclk to rise
first at its phase, but the top module waits half an hclk period before the first toggle, so the rising edges come
2 ns later. At 1.0 and 0.909 ns that made no difference, because 2 ns is a whole number of core_clk periods at 1.0 ns
and every point is reached at 0.909 ns, but at 0.8 ns (one point) no edge ever matched. The reference is now counted
from the run's own rising edge. The remaining misses are waits that a run counts in cycles of one clock for an event that comes on the
other. They are listed in *DCAL testbench* (section Cases not checked) and were not traced further, because no
configuration runs at those periods.

B4: the SAT runs
----------------

Release 1.1's bench left three SAT cases untested. Each is now a run of the extra bench of ``dcal_eco1`` and
``dcal_1100``, which the sign-off command adds to coverage and mutants, and ``make dcal_1100-sat-runs`` runs all three
at 1.0 and 0.909 ns:

.. list-table::
   :header-rows: 1
   :widths: 18 20 16 16 30

   * - Run
     - hclk phase, drift
     - Simulated, 1.0 / 0.909 ns
     - Trials
     - Bad input that only it catches
   * - sat_hreset
     - 0.337 ns, -24 ps
     - 17 / 19 us
     - 88 / 110
     - none of its own: a front end that starts the transfer one state early, which hreset_mid catches too
   * - sat_core_reset
     - 0.661 ns, +4 ps
     - 74 / 67 us
     - 324 / 316 resets
     - a clear in the first cycle of a core reset that wins over the reset
   * - sat_enable
     - 0.919 ns, -24 ps
     - 10 / 10 us
     - 8 per lane
     - a flag missing for the last sample before ENABLE takes effect as 0

``make eco1-sat-test`` applies the four bad inputs in ``tests/cases/eco1_sat_*.patch`` to copies of ECO 1's RTL and
requires each to fail its own run. All four did. Two of them pass every one of the twelve released runs, so the new
runs see faults that the old ones did not. No new run failed on the design.

The -24 ps drift was taken because -4 ps was refused by the released bench at 0.909 ns when the runs were written and
-20 ps reaches only 50 points at 1.0 ns. In ``sat_core_reset`` the bench cannot tell a clear that ended OKAY before the
reset from one after it, because the reset clears every flag, and ``sat_enable`` corrects the model to the input cycle
at which the lanes show that ENABLE took effect, which the interface leaves open.

B5: every period in steps of 5 ps
---------------------------------

B3 had tried seven periods, and at three of them runs still failed. B5 first ran the bench of commit ``fba5398`` (ECO
1's, 15 runs) at 16 more periods from 0.5 to 1.4 ns. Of its 240 runs, 168 passed, 62 were refused because their
released 4 ps drift reached fewer than 100 points at that period (0.6, 0.7, 0.78, 0.9, 1.05, 1.1, 1.3 and 1.4 ns among
them), and 10 failed:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Run
     - Periods
     - Cause
   * - ``ahb_errors``
     - 1.05 to 1.4 ns (six of six)
     - After a STATUS read with LMS_BUSY the run wrote CMD.CALIBRATE and expected ERROR. Above 1.0 ns the read came
       in the engine's short write phase, the engine committed while the write crossed to the core, and the write met
       the waiting commit, which the interface accepts. The model never took the request, so later checks failed too.
   * - ``swap``
     - 0.87 ns
     - A commit at frame position 297 with four transfers behind it, which must meet it pending. The fourth, a second
       COMMIT, came after the swap and made a real commit, so COUNT read one more swap than the model.
   * - ``tables``, ``ahb_errors``
     - 0.83, 0.87 ns
     - The bench's own stop for a capture request in a frame in which ENABLE rose within the first 64 cycles.
   * - ``latency``
     - 0.5 ns
     - Refused: without drift every hclk edge falls in the 50 ps band without a signature.

The fix (*DCAL testbench*, section Clock periods, items 4, 5 and 11 to 13) keeps the released frame positions where
they leave room and ends each window where its transfers still end before the boundary, counted with the longest
transfer of the run so far. A request that meets the LMS commit is taken as the interface says, once a STATUS read
behind it shows the commit pending. A capture request after a fresh ENABLE waits a frame. The drift's points are
printed instead of refused, so that every run keeps its released drift at every period.

The fixed benches then ran at every period from 0.55 to 1.5 ns in steps of 5 ps (191 periods). ECO 1's passed 2860
of 2865 runs and release 1.0's 2222 of 2292:

- ``disable_abort`` (both benches, 0.595, 0.635, 0.67, 0.68 and 0.69 ns) moves its ENABLE write by halves and met
  the cycle of the LMS engine's last write. The design counted the commit, cancelled it and set ABORTED (STATUS
  0x20), where the bench expected 0x10. The interface did not cover that cycle. It now does (DR41), and the bench
  takes 0x20 there when PASS_COUNT has the commit and the shadow holds the whole set.
- ``resets`` of release 1.0's bench (65 periods) stopped on its own placement check: its write came before the pin
  rose, by up to 1.8 ns, or within the pin's 0.1 ns copy delay. ECO 1's ``resets`` starts from another hclk phase
  and passed. The write now waits whole hclk cycles until its address phase is the first hclk edge after the pin's
  copy, and the check's upper bound is one hclk period plus that 0.1 ns (DR39).

Below 0.55 ns a frame holds too few transfers. At 0.4 and 0.45 ns ``ahb_errors`` found no STATUS read with
LMS_OWNS_SHADOW that left room for its three writes in four passes, and at 0.4 ns ``swap`` stopped because a frame
can't hold a commit and four transfers. The bench now refuses periods below 0.55 ns.

With all of it, ``make bench-periods`` (commit ``6d52cf1``) ran both benches at the 191 periods in 16 minutes with 13
threads, and every run passed::

    PASS 5157 runs at 191 periods from 0.550 to 1.500 ns: 5157 pass, 0 fail

That is 2292 runs of release 1.0's bench and 2865 of ECO 1's, the SAT runs included. ``make bench-trace`` gave the
same 24 port traces at 1.0 ns as the released benches::

    PASS 24 runs: 24 same, 0 differ, 0 missing, 0 fail the bench, 0 unparsed lines

``scripts/bench_periods.py`` was seen to fail on the bench of ``fba5398`` at 0.87 ns::

    0.870 ns: 13 of 15 runs pass
      dcal_eco1 +test=swap +hclk_phase_ns=0.129 +hclk_drift_ps=4: BENCH FAIL: 1 mismatches, 0 bus faults
      dcal_eco1 +test=ahb_errors +hclk_phase_ns=0.207 +hclk_drift_ps=-4: BENCH FAIL: bench: ENABLE was set too close to a frame boundary
    FAIL 15 runs at 1 periods from 0.870 to 0.870 ns: 13 pass, 2 fail

At 99 of the 191 periods (95 with release 1.0's bench, 96 with ECO 1's), none of them 0.909 or 1.0 ns, one request of
``ahb_errors`` met the LMS commit. At those
periods the bench checks that request only by the STATUS read behind it, so a design that accepted a request in the
last cycles of a pass would pass there. The fewest points a released drift reached was 5 (at 0.91 ns, among others),
and such a run meets fewer alignments than at 1.0 ns. B5 tried only the 5 ps grid: a period between its points could
still meet one of the bench's refusals, as ``latency`` does at 0.5 ns.

B6: a request that meets the LMS commit
---------------------------------------

In B5 the bench held a CMD.CALIBRATE or CMD.CAPTURE that met the LMS commit only by a STATUS read behind an OKAY,
which had to show the commit pending. That read is performed one transfer after the request, so a design that took
the request in the last cycles of the pass passed (*DCAL testbench*, section Clock periods, item 12).

*DCAL interface* now gives the input cycle of the LMS commit of a pass that no commit holds back, the input cycle in
which an access is performed, counted from the hclk edge that hands it to the bridge, and for such a request ERROR
before the commit and OKAY after it. Because the request synchronizer may take a third edge, there is a span of one
core_clk cycle in which either answer stands. The bench places each request and the commit by those rules and holds
the answer to them, and the STATUS read is gone. Every request prints where it fell, for example at 1.2 ns::

    [ahb_errors 30048.1 ns] LMS commit request: CMD 00000002 before the span, 128 input cycles before the commit, ERROR
    [ahb_errors 30235.9 ns] LMS commit request: CMD 00000004 after the span, 32 input cycles after the commit, OKAY

Before we relied on it, a probe of the core's commit and of the cycles in which it performed the requests (not kept)
agreed with the bench's placement of every request of ``ahb_errors`` at 1.0, 1.2 and 0.909 ns.

The bad input, ``tests/cases/lms_request_before_commit.patch``, makes the register file stop counting the LMS engine
as busy once the engine owns the shadow set, so it takes a request up to 30 cycles before the commit. With the
released hclk phase and drift of ``ahb_errors`` (0.207 ns, -4 ps) the last request before the commit at 0.846 ns is
performed 24 input cycles ahead of it. There the bench of commit ``6db887b`` passes on the patched copy::

    [ahb_errors 26084.1 ns] CMD 00000002 met the LMS commit and was accepted, capture of frame 62
    BENCH PASS

and the exact bench fails::

    [ahb_errors 26040.1 ns] LMS commit request: CMD 00000002 before the span, 24 input cycles before the commit, OKAY
    MISMATCH [ahb_errors] cycle 30760 at 26040.141 ns: CMD 00000002 accepted in input cycle 30745, before the LMS commit in 30769
    BENCH FAIL: 1 mismatches, 0 bus faults

``make ahb-errors-exact-test`` makes that run and passes only on this failure. The unpatched design passes the same
run. The patched copy is caught only where a request falls inside its 30 cycles, which with that hclk setting
happened at 7 of the 951 periods from 0.55 to 1.5 ns in steps of 1 ps (0.845, 0.846, 0.847, 0.849, 0.872, 0.899 and
0.911 ns). Elsewhere the last request before the commit came at least 31 cycles ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Request against the commit
     - B5
     - B6
   * - Performed before the commit's span
     - ERROR, or OKAY with the commit pending at the next STATUS read
     - ERROR
   * - Performed in the span
     - as before the span
     - ERROR or OKAY
   * - Performed after the span
     - ERROR, or OKAY with the commit pending at the next STATUS read
     - OKAY
   * - Patched copy, ``ahb_errors`` at 0.846 ns
     - pass
     - fail

With the code final, ``make bench-periods`` ran both benches at the 191 periods with 8 threads, on the code of commit
``1252e04``, in 22 minutes, and every run passed::

    dcal: LMS commit requests in the span at 0 periods (0 with OKAY, 0 with ERROR), before it at 191 and after it at 95
    dcal_eco1: LMS commit requests in the span at 0 periods (0 with OKAY, 0 with ERROR), before it at 191 and after it at 96
    PASS 5157 runs at 191 periods from 0.550 to 1.500 ns: 5157 pass, 0 fail

A request fell after the span, and got OKAY, at 99 periods (95 with release 1.0's bench, 96 with ECO 1's), as many
as had met the commit in B5. The closest request before the span came 30 input cycles ahead of the commit and the
closest one after it 19 cycles behind it. No request fell in the span at any period, so the OKAY that the interface
allows there was never seen.

``make bench-trace`` gave the same 24 port traces at 1.0 ns as the released benches, and ``make bench-trace-test``
still saw the reseeded workload run differ::

    PASS 24 runs: 24 same, 0 differ, 0 missing, 0 fail the bench, 0 unparsed lines

At 0.909 ns the 36 runs of ``dcal``, ``dcal_eco1`` and ``dcal_1100`` gave the same port traces as those of the bench
of ``6db887b`` (``scripts/trace_runs.py`` with ``--extra +period_ns=0.909`` on both, then
``scripts/compare_traces.py``)::

    PASS 36 runs: 36 same, 0 differ, 0 missing, 0 fail the bench, 0 unparsed lines

The sign-off command's ``--only lock,design,bench`` passed for all five configurations, each with 17 of 17 bench
items, and ``make dcal_2to1-dr24 dcal_2to1-reset`` passed. ECO 1's bench patch and the derivative's still apply as
they are. Mutants, coverage and the gate-level runs were not repeated for this change.

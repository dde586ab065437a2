Mutant survivors (runs M1, M2, N1 and N2)
=========================================

REL8 left three survivors of the sign-off's mutant draws that our records held equivalent at the ports by reasoning
alone. Run M1 put each to a prover. All three are proved equal to the RTL, the first two in functional use in every
configuration that draws them and the third, the derivative's lane hold, in every use. A hold of six edges, which
survivor 7 was first taken for, is not equal, and the derivative's bench now catches it.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Survivor (REL8 numbers)
     - Result
     - Make target
   * - Register file, bit 3 of the zero read outside the register block (ECO 1's and the grade's 28, the revision's
       29, the derivative's 30)
     - proved, with 3 or more core_clk edges in every hclk period
     - ``survivor-regs-eco1``, ``survivor-regs-lp``, ``survivor-regs-2to1``
   * - Bridge, transfer fields taken on every core_clk edge (release 1.0's, ECO 1's and the grade's 104, the
       revision's 111, the derivative's 112)
     - proved, with 2 or more core_clk edges in every hclk period; not equal in scan mode
     - ``survivor-bridge-rel``, ``survivor-bridge-eco1``, ``survivor-bridge-lp``, ``survivor-bridge-2to1``
   * - Lane hold, bit 1 of the count's next value inverted on every edge (the derivative's 7)
     - proved, at the lane hold's one output
     - ``survivor-hold-proof``, ``survivor-hold-proof-test``
   * - A hold of six edges, not a mutant of the draw
     - not equal, shown at the coarse lanes
     - ``survivor-hold``, ``survivor-hold-test``, ``dcal_2to1-hold-delay-test``

The mutants are RTL patches in ``tests/cases/survivors/``, each naming the sign-off mutant it reproduces, and
``tests/cases/signoff_survivors.txt`` gives the reason for each result.

How the proofs are made
-----------------------

``tests/proofs/survivor_proof.py`` builds two copies of a configuration's RTL, one with the mutant, and keeps the part
of the block that can see the change: the AHB front end, the bridge, the register file, the coarse units, the capture
unit, the lane outputs and the top level. The coefficient bank, the LMS engine, the FIR, the coarse delay and the SRAM
wrappers are cut out. Their outputs become free inputs that both copies share, and everything the part drives into
them is compared with the block's ports, so a proof on the part holds for the whole block. Both copies start with every
register at 0, hold core_rst_n and hresetn low for four edges of their trees, and see free inputs after that. The two
clocks are free edges of a multi-clock model (``tests/proofs/survivor_env.v``), with the one limit that each hclk
period holds at least a given number of core_clk edges. The specification's 4 ns against 1.0 or 0.909 ns gives four,
and at least three with the bench's drift. yosys-abc's ``dprove`` decides each miter, two differently rewritten copies
side by side, and only "Networks are equivalent" is a pass. A run without an answer within 300 s fails.

The equivalence checker of the flow matches registers one to one, which a sequential mutant breaks. On the register
file's survivor, synthesized, it had no answer after 7.5 minutes, so the open prover stands in for it here.

Results
-------

``make -j2 survivor-proofs`` took 264 s::

    PROVED bridge_rel: the mutant equals the RTL at the part's ports (functional use, 2 or more core_clk edges per hclk period, 3311 registers, 55 s)
    PROVED bridge_eco1 ... (51 s)
    PROVED bridge_lp ... (52 s)
    PROVED bridge_2to1 ... (50 s)
    PROVED regs_eco1 ... (functional use, 3 or more core_clk edges per hclk period, 143 s)
    PROVED regs_lp ... (72 s)
    PROVED regs_2to1 ... (87 s)

``make survivor-proofs-test`` shows the same setup finding a difference where there is one (519 s)::

    DIFFERENT regs_eco1_high_bit ... step 76: hrdata: RTL 0x0, mutant 0x10
    DIFFERENT bridge_rel_failed ... step 65: hreadyout: RTL 0x0, mutant 0x1; hresp: RTL 0x1, mutant 0x0
    DIFFERENT bridge_rel_scan ... step 31 (scan_mode 1, AHB reset rules): u_dcal.u_table0.we: RTL 0x1, mutant 0x0

The first two are mutants that the bench catches (``tests/cases/eco1_mutants/read_high_bit.patch`` and REL8's caught
mutant 8, ``tests/cases/survivors/bridge_failed_inverted.patch``). The third is the bridge's survivor itself in scan
mode, where both trees run on scan_clk. An hresetn pulse of five edges, within the AHB reset rules, takes a table
write's request down one edge after it rose, and a transfer offered in the first cycle after the release loads the
front end's write flag on the edge where the core side takes the request. The mutant then makes the table access a
read and the table keeps its old word. On that input the bridge's own assertion that the fields stay steady during the
core's access fails on the RTL as well, so no passing bench run can show the mutant, and the survivor stays listed for
scan mode.

With two core_clk edges in some hclk periods, the register file's miter is not equal: the prover finds a core reset, an
AHB reset and a stale acknowledge after which the RTL itself answers a refused read with OKAY. That needs hclk
periods shorter than the specification's clocks give, so the proof is made with three edges. It is not shown that a
fixed core_clk of 1.5 ns, the slowest period of the bench's sweep, reaches that case, since the model's clocks are
freer than any fixed pair.

The lane hold
-------------

The derivative's survivor 7 inverts bit 1 of the output of the count's reset multiplexer, read from the sign-off's
mutated netlist, so the inversion acts on every edge and not only on the reset value. The count then runs 2, 1, 0, 3,
6, 5, 4, 7 and the hold falls on the eighth edge, as in the RTL. ``tests/proofs/unit_proof.py`` proves the lane hold
alone, since its one output is all that the block sees of it, with both copies starting at 0 and the clock and reset
free, so the proof holds from the first reset on. yosys-abc's ``pdr`` decides it in under a second::

    PROVED hold_2to1: the mutant of dcal_lane_hold equals the RTL at its ports
    DIFFERENT hold_2to1_six: an output of dcal_lane_hold differs in frame 7

The second line is ``make survivor-hold-proof-test`` on ``tests/cases/survivors/lane_hold_count_two.patch``, which
starts the count at 2 and releases the transport stages after six edges. Survivor 7 was first taken for that change,
and the reasoning kept in release 1.5 said that a hold of six to sixteen edges looks the same at the ports. It does
not. ``tests/d21/dcal_hold_delay_tb.sv`` drives live coarse codes (0xC0), a core reset of one
synchronized cycle, and a COARSE_DELAY write of 44 whose request rises just after the synchronized reset edge. The core
side performs the write on the third edge after the reset, so the deepest delay is in force while the stage-3 word of
the last live sample is still in the delay chain, and that word reaches the transport stage on the seventh edge. The
released hold covers it, and the mutant's does not::

    HOLD DELAY PASS                                  (derivative's RTL, and hold_at_launch)
    172.5 ns: lanes c0c0 c0c0 0000000 0000000, expected 8080 8080 ...
    HOLD DELAY FAIL, 1 errors                        (lane_hold_count_two)

``make survivor-hold`` passes on the derivative's RTL and on ``hold_at_launch``, whose reason in
``tests/cases/2to1_mutants_equivalent.txt`` was rewritten to the real margin, and ``make survivor-hold-test`` fails on
the six-edge hold as it must. The derivative's bench patch now makes the same case in its runs ``reset_hold`` (writes
of 44, 43, 42, 41, 40 and 36, 72 more resets) and ``resets`` (44 only, 12 resets, since a release judges mutants by
the design file's runs alone), each write handed to the bridge in one of the cycles from one before to four after the
reset's last edge, and the bench refuses a trial whose write lands in another cycle. Both runs fail on the six-edge
hold (``make dcal_2to1-hold-delay-test``; the first mismatch is ``C0 40bf in output cycle 7 after a core reset of 1
cycle``) and pass on the derivative's RTL. Holds of seven and nine edges still pass at the ports, and only the hold
watch sees them. The sign-off's mutant check on the derivative with this bench gave the figures of REL8, all 28 of
30 and control 14 of 20, with the same survivors, because 7 is equal to the RTL.

Mutant 97 (run M2)
------------------

In the release run REL9 the grade's control draw kept 97 as a survivor, where REL8 and the other draws set it aside
by the sign-off's rule for changes of idle pins. It is the bridge's address taken whenever the core side is armed,
idle and not acknowledging, whether or not a request is seen (``tests/cases/survivors/bridge_address_unseen.patch``).
Run M2 gave it to the same miter with two or more core_clk edges in every hclk period, on release 1.0's and ECO 1's
RTL, and the prover found a difference in step 15 within 32 s::

    DIFFERENT address_rel: an output differs in step 15 (functional use, 2 or more core_clk edges per hclk period, 3312 registers, 32 s)
      u_dcal.u_table0.addr: RTL 0x0, mutant 0x40

The difference is at the table macros' address pins (and, for ECO 1, the coefficient bank's register tap index) while
no access is made. The part compares those pins because it cuts the macros and the bank out, so the miter cannot
show what the block's ports see. Read data of an idle table is never taken, and the address is loaded from the same
fields in both copies in the cycle in which the core side takes a request, so 97 stays equal at the ports by
reasoning only. A proof would need the macros and the bank inside the part, which was not tried.

What the proofs leave out
-------------------------

- Registers without reset start at 0 in both copies, not at any equal pair of values.
- The proofs cover functional use. The bridge's survivor is not equal in scan mode, as above.
- The register file's proof needs three core_clk edges in every hclk period, and the bridge's two.
- Mutant 97 is not proved (run M2).
- The enable survivors of releases 1.4 and 1.5 were not put to the prover. Two of them, 92 and 100, were held to change
  only when a clock runs; that was wrong, and release 1.7 catches them at the lanes (next section).
- The AHB front end loads its write flag and address when it takes a transfer even while in reset, which the bridge's
  comment ("takes no new transfer while in reset") does not say. No check depends on it, and the RTL is locked.

Control survivors of the low-power RTL (runs N1 and N2)
-------------------------------------------------------

The control draws of ``dcal_lp``, ``dcal_2to1`` and ``dcal_lp_eco2`` stood at the release bar in REL10: 14 of 20 for
the derivative and ECO 2, and 13 for the revision when the command's analysis of mutant 102 ended at its CPU limit.
Each survivor of REL10's three draws, REL10b's and runs N1 and N2 is read from the RTL below. Numbers are those of the
draws named; the same change can carry another number in another draw, because a mutant proved equivalent is replaced
by the next one drawn.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Survivor
     - What it changes, from the RTL
     - Result
   * - 92: in ``u_lms.carry_held``, the OR stage of tap (2, 3), 16th of 24, inverted
     - The sum clock gate of the LMS accumulators stays shut when the only low-half carries left after a pass's last
       product are at taps up to (2, 3). The carry is then never added to the high half, and the walk reads that tap's
       sum 2^18 short. A port can change, but only in a pass whose last product leaves no carry at the later taps,
       which the random captures of the bench never gave.
     - caught at the lanes by the run lms (N2, all three draws)
   * - 100: ``tap_carry[1][3] != 0`` inverted
     - The gate stays shut when tap (1, 3) holds the pass's only pending carry, and opens at rest. A port can change
       in the same way.
     - caught at the lanes by the run lms (N2, all three draws)
   * - 96: ``part_sum[q][k] != IDLE_SUM`` stuck at 0, one tap's term of ``product_held``
     - The product clock gate can shut while that tap's product word still differs from the zero-digit value, when
       every input word and every other product is idle. No sum takes that stale word: the next pass's first read
       opens the gate and reloads every product from the cleared input stage one edge later, two edges before the
       sums take a product, and a pass reads its 512 words without a gap. Only the product registers' clock changes.
     - survivor: the command's proof ends at its limit
   * - 99: ``booth_neg[q] != 0`` left out of ``input_held``
     - The negate bits of a Booth word are never set alone: the lowest digit with its negate bit set always has a
       magnitude, so the term is covered by ``booth_one[q]`` and ``booth_two[q]``, which load with it. Equal at the
       ports from the first reset edge on; the input stage's clock does not change either.
     - survivor: the command's proof ends at its limit
   * - 105 and 106 (``part_sum != IDLE_SUM`` stuck at 1), the revision's 112 in REL10 (``tap_carry != 0`` stuck at 1)
     - A clock gate held open: the registers behind it load their own values, so only power changes.
     - proved equivalent or set aside where the command's analysis ends in time (N1, N2), survivor where it does
       not (REL10's 106 and 112)
   * - 102: the bridge's address taken whenever the core side is armed and idle
     - The table macros' address pins while no access is made (run M2).
     - set aside in REL7 to REL9; a survivor in REL10, REL10b, N1 and N2, where the analysis behind the rule for
       idle RAM pins ended at its CPU limit
   * - The revision's 111 and ECO 2's 112 in REL10: the bridge's transfer fields taken on every core_clk edge
     - Proved equal at the ports in functional use, not in scan mode (run M1), where no passing bench run can show it.
     - survivor, as released

The run lms now ends with 24 carry-fold passes (``eco/lp_bench.patch``, applied by make to the copies of all three
configurations), one for each tap. The capture frame seeds a residual of 2 at that tap alone with an error of 1 in
word 256, and its last word has an error of 1 on every phase against residuals of -1 at every tap, so every other sum
falls below zero in its low half and carries nothing out, while the seeded tap carries 1. The STEP shifts are 0, so a
carry left unfolded moves that tap's update by 2^18. The pass is settled by the bench's shadow read, which must match
the model's LMS result, and the lanes are checked against the model after the swap; the bench also checks that the
frame gave the seeded tap a sum of 1 and every other tap -1. On the RTL of all three configurations the passes take
about 80 us of simulated time, and on a quiet machine after REL11 the run lms took 5.0 seconds and the twelve runs of the design file 20.8 seconds
together, within the bench's 40 (51.7 seconds in run V1, where three sign-offs loaded every core).

The command's own repeat of each caught run (``mutants/runs/NUMBER.log.cmd`` of run N2) fails on both mutants in all
three configurations, and the same command with no mutant passes::

    dcal_lp 92:  MISMATCH [lms] cycle 81673 at 81691.250 ns: F0 0017802 F1 00247fb, model 0017804 00247fb (frame 159, 1 open swaps)
    dcal_lp 100: MISMATCH [lms] cycle 110089 at 110107.250 ns: F0 0017802 F1 00247fd, model 0013802 00247fd (frame 215, 1 open swaps)
    (the same lines for dcal_2to1 and dcal_lp_eco2; each repeat ends BENCH FAIL, exit 1)
    no mutant:   [lms 165540.7 ns] carry-fold passes: 24 taps, each with the only low-half carry of its pass / BENCH PASS

The first is the pass of tap (0, 0), where an inverted OR stage anywhere in the chain shuts the gate; the second the
pass of tap (1, 3).

The command's ``patience`` key (run N1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run N1 set ``patience = 4`` in the three configurations and ran the mutant check alone on each (``--only mutants``,
from copies of the configurations without the extra benches, so that the draw is the release's), three side by side at
4 threads each. The proofs' command lines kept their CPU limits (``prlimit --cpu=20`` for the equivalence proof and
``--cpu=17`` for the analysis behind the set-aside rules), and they decided no more than before: mutant 102's analysis
stopped at its limit in all three, the revision kept 92, 96, 99, 100, 102, 111 and 112 (13 of 20, as in REL10), and
the derivative and ECO 2 kept six each (14 of 20). The mutant check took 779 s (derivative), 827 s (revision) and
842 s (ECO 2). Since the key does not reach these limits, it is not set in any configuration.

With the carry-fold passes, run N2 (the same set-up without the key) gave::

    dcal_lp       all 28 of 30, control 15 of 20 (75 %); survivors 96, 99, 102, 111, 112; 105 set aside      784 s
    dcal_2to1     all 27 of 30, control 16 of 20 (80 %); survivors 96, 99, 102, 106                           704 s
    dcal_lp_eco2  all 27 of 30, control 16 of 20 (80 %); survivors 96, 99, 102, 106                           706 s

So each control draw passes with at least one mutant to spare, the revision's with exactly one. The revision's margin
still rests on the command's analyses: its 112 and 105 are clock gates held open, decided in N2 for 105 only, and 102
is set aside only when its analysis ends in time. What stays a survivor is listed above with its reasoning.


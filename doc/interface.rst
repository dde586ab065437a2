DCAL interface
==============

This document gives what DCAL shows at its ports and through its registers, in enough detail to verify the block from.
It holds for release 1.1, for speed grade 1100 (release 1.2), for the low-power revision (release 1.4), for the
2:1 derivative (release 1.5), for ECO 2 (release 1.7), for release 1.8 (ECO 3 and the derivative's first ECO) and for
release 1.9 (ECO 4, the grade with both lane mends) alike, whose registers and cycle counts are the same. The clock
gates of release 1.4 change nothing that is seen here. The later releases differ only in what the lanes show at a
core reset (section Resets). Every figure that is counted in core_clk cycles or samples stands for 0.909 ns a cycle in
the grade. ID reads the same value in all of them, so firmware takes the release from the chip's configuration.
Number formats, the datapath arithmetic and the pipeline are in the DCAL specification, sections Arithmetic and
Pipeline. ``TAPS`` is the number of FIR taps per phase, a parameter fixed at synthesis (6 as built).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - core_clk
     - in
     -
     - Datapath clock, 1.0 GHz in releases 1.0, 1.1, 1.4, 1.5, 1.7 and 1.8, and 1.1 GHz in speed grade 1100
       (releases 1.2 and 1.9).
   * - core_rst_n
     - in
     - async
     - Core domain reset, active low. Synchronized inside.
   * - smp_data[63:0]
     - in
     - core_clk
     - Four signed 16-bit samples per cycle. Lane ``p`` (sample ``4m + p`` of cycle ``m``) is in bits ``16p+15:16p``.
   * - smp_valid
     - in
     - core_clk
     - Qualifies smp_data. A cycle without it enters as four zero samples.
   * - obs_data[47:0]
     - in
     - core_clk
     - Observation receiver residual, four signed 12-bit errors ``e_q`` (phase ``q`` in bits ``12q+11:12q``).
   * - obs_valid
     - in
     - core_clk
     - Qualifies obs_data. Stored with the word; the LMS engine skips words without it.
   * - hclk
     - in
     -
     - AHB clock, 250 MHz, asynchronous to core_clk.
   * - hresetn
     - in
     - hclk
     - AHB reset, active low. May fall at any time and rises on an hclk edge. Must stay low for at least three hclk
       cycles.
   * - hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0], hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite slave inputs. haddr is the byte address within the 64 KiB window that the fabric decodes.
   * - hrdata[31:0], hreadyout, hresp
     - out
     - hclk
     - AHB-Lite slave outputs. hresp is 0 for OKAY and 1 for ERROR.
   * - c0_data[15:0], c1_data[15:0]
     - out
     - dac_ck[0], dac_ck[1]
     - Coarse lanes. C0 carries the codes of output phases 0 (bits 7:0) and 1 (bits 15:8), C1 those of phases 2 and 3.
   * - f0_data[27:0], f1_data[27:0]
     - out
     - dac_ck[2], dac_ck[3]
     - Fine lanes. F0 carries the 14-bit words of phases 0 (bits 13:0) and 1 (bits 27:14), F1 those of phases 2 and 3.
   * - dac_ck[3:0]
     - out
     -
     - Forwarded lane clocks, the inverse of core_clk at the lane's launch flops. The DAC samples on the rising edge,
       in the middle of the data eye. Held low while the lane is disabled (CTRL.LANE_EN) or scan_mode is 1.
   * - scan_clk
     - in
     -
     - Scan shift clock, 100 MHz.
   * - scan_mode
     - in
     - static
     - Test mode. Selects scan_clk in front of both clock trees and holds dac_ck low. 0 in functional use.
   * - scan_en
     - in
     - scan_clk
     - Scan shift enable, and test enable of every clock gate.
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - scan_clk
     - Serial data of the 16 scan chains. scan_out is driven low until the chains are stitched in the layout.

The DAC lanes and their clocks are on the east edge, samples, observation and AHB on the west edge, clock, reset and
scan inputs on the north edge and scan outputs on the south edge.

Samples and lanes
-----------------

A sample is a signed 16-bit value. Its coarse code is the top byte in offset binary (``code = x[15:8] XOR 0x80``), so the
zero sample gives code 0x80, the coarse DAC's midscale. The fine word is a signed 14-bit value.

The output of cycle ``M`` holds output samples ``4M`` to ``4M+3``, phase ``q`` for sample ``4M + q``. With default
coefficients and the coarse delay at its reset value, input sample ``n`` leaves as output sample ``n + 36 + k0``, where
``k0 = (TAPS - 1) / 2`` rounded down (2 as built). Sample ``4m + p`` therefore leaves 9 cycles after the input register took it
when ``p + k0 < 4`` and 10 cycles after otherwise. The latency does not depend on data, valid, traffic or the run.

Each lane's data changes on the rising edge of core_clk at its launch flops, and dac_ck rises half a cycle later.

Register map
------------

Every register and window is in the core_clk domain and is reached through the AHB bridge. Only 32-bit transfers
(hsize = 2) to word-aligned addresses are supported. Any other size or alignment, an address that is not listed, a write
to a read-only location and the other cases in the table of ERROR responses get an ERROR response and change nothing.
Bits that a row does not name read 0, and an accepted write ignores them.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - RO
     - 0xDCA1_0100 + TAPS.
   * - 0x0004
     - CTRL
     - RW
     - Bit 0 ENABLE (datapath enable, reset 0). Bit 1 CAL_AUTO (background calibration, reset 0).
       Bits 7:4 LANE_EN, one forwarded clock per lane in the order C0, C1, F0, F1 (reset 0xF). A write performed
       in input cycle ``w`` gates or ungates its lanes from the launch of output cycle ``w + 1``.
   * - 0x0008
     - CMD
     - WO
     - Write 1 to start. Bit 0 COMMIT (software commit of the shadow set). Bit 1 CAPTURE (one capture, no update).
       Bit 2 CALIBRATE (one capture, LMS pass and commit). CAPTURE and CALIBRATE together request one calibration.
       Reads as 0.
   * - 0x000C
     - STATUS
     - RO
     - Bit 0 CAP_BUSY, 1 from an accepted capture or calibration request until its capture is complete. Bit 1
       LMS_BUSY, 1 from an accepted calibration request, CAL_AUTO's included, until its LMS commit. Bit 2
       COMMIT_PENDING. Bit 3 LMS_OWNS_SHADOW. Bit 4 CAP_VALID (the capture memory
       holds a complete capture). Bit 5 ABORTED (the last capture or LMS pass was stopped by ENABLE = 0; cleared when
       the next capture starts).
   * - 0x0010
     - COARSE_DELAY
     - RW
     - Bits 5:0 coarse delay ``D`` in samples, 36 to 44, reset ``36 + k0``.
   * - 0x0014
     - CAP_LAG
     - RW
     - Bits 7:0 lag in cycles from the residual capture to the observation capture, reset 0.
   * - 0x0018
     - LMS_STEP
     - RW
     - Bits 4:0 TAP_SHIFT (reset 8). Bits 12:8 OFS_SHIFT (reset 3). An LMS pass reads both for each shadow word
       as it computes that word. With the pass's commit in input cycle ``c``, a write performed in ``c - 4 TAPS - 5``
       (``c - 29`` as built) to ``c - 3`` applies to the later words only, one performed earlier to the whole pass and
       one performed later to the next pass.
   * - 0x001C
     - COUNT
     - RO
     - Bits 15:0 PASS_COUNT, LMS passes committed since reset. Bits 31:16 SWAP_COUNT, swaps since reset. Both wrap.
   * - 0x0020
     - FRAME
     - RO
     - Bits 8:0 the frame counter when the read was performed.
   * - 0x0024
     - SAT
     - RW1C
     - Bits 3:0 SAT_LANE, one sticky flag per input lane (release 1.1 on). Bit ``p`` is set when the residual of a
       sample of lane ``p`` was saturated to 14 bits, and stays set until software writes 1 to it. Writing 0 leaves a
       bit as it is. Reset 0. Release 1.0 answers this address with ERROR.
   * - 0x1000 + 0x400j + 4a
     - TABLE[j][a]
     - RW
     - Level table of coarse DAC phase ``j`` (0 to 3), word ``a`` (0 to 255). Bits 16:0 are the signed level of code
       ``a``. Bits 31:17 are stored and read back, and not used. Reset does not clear the tables.
   * - 0x2000 + 0x20q + 4k
     - SHADOW_TAP[q][k]
     - RW
     - Shadow tap ``k`` (0 to TAPS-1) of phase ``q``, signed 20 bits with 8 fraction bits below the coefficient LSB,
       in bits 19:0, sign-extended on read. Reset ``256 * 1024`` at ``k = k0``, 0 elsewhere.
   * - 0x2080 + 4q
     - SHADOW_OFS[q]
     - RW
     - Shadow offset of phase ``q``, signed 20 bits with 8 fraction bits below the fine LSB, sign-extended. Reset 0.
   * - 0x2100 + 0x20q + 4k
     - ACTIVE_TAP[q][k]
     - RO
     - Active tap, signed 12 bits (1024 is a gain of 1.0), sign-extended. Reset 1024 at ``k = k0``, 0 elsewhere.
   * - 0x2180 + 4q
     - ACTIVE_OFS[q]
     - RO
     - Active offset, signed 12 bits in fine LSBs, sign-extended. Reset 0.
   * - 0x4000 + 8i (+4)
     - CAP_OBS[i]
     - RO
     - Observation capture word ``i`` (0 to 511), low half at +0 and high half at +4. Bits 47:0 obs_data, bit 48
       obs_valid, bits 63:49 zero. Not cleared by reset.
   * - 0x5000 + 8i (+4)
     - CAP_REF[i]
     - RO
     - Residual capture word ``i``, the four 14-bit residuals (lane ``p`` in bits ``14p+13:14p``), bits 63:56 zero.
       Not cleared by reset.

Tap slots ``k`` from TAPS to 7 of the shadow and active windows are not listed.

Datapath enable
---------------

ENABLE takes effect at one input cycle: every sample before it is processed and every sample from it is treated as
disabled. A CTRL write performed in input cycle ``w`` takes effect in ``w + 1``, so sample ``w + 1`` is the first that
it enables or disables, and the capture, the LMS engine and the coefficient bank act on it in that cycle. A swap decided
in that cycle is still made, an LMS commit's included. While the datapath is disabled the tables are not read, every
sample enters as code 0x80 with residual 0, and the FIR still runs, so after the pipeline has drained the coarse lanes
show 0x80 and the fine lanes show each phase's active offset. The table and capture windows can be accessed only while
ENABLE is 0.

Clearing ENABLE aborts a capture or LMS pass in progress, or one that was requested (STATUS.ABORTED is set, CAP_VALID is
cleared). With nothing running or requested, CAP_VALID and ABORTED keep their values. Clearing ENABLE also cancels an
LMS commit that has not been swapped in and ends the LMS engine's ownership of the shadow set, so that the shadow keeps
the LMS values but the active set does not get them. A cancelled commit alone does not set ABORTED, and PASS_COUNT,
which counts LMS commits when they are made, keeps it. A software commit that is pending stays pending. Setting ENABLE
again starts no capture by itself, unless CAL_AUTO is set.

Changing ``D mod 4`` reroutes the codes to other tables, so such a write is accepted only while ENABLE is 0. A write that
keeps ``D mod 4`` is accepted at any time, and the coarse lanes then repeat or skip samples at the moment of the change.

Saturation flags
----------------

A residual is saturated when the sample less its level (section Arithmetic of the specification) lies outside -8192
to 8191, so that the fine lane gets -8192 or 8191 in its place. This happens when a level table no longer matches the
coarse DAC or when the input goes beyond the range that the table covers. The fine DAC cannot correct such a sample,
and a capture taken meanwhile misleads the LMS pass, so firmware reads SAT before it trusts a capture and clears
it after.

Every sample that passes through the tables counts, the zero samples of a cycle without smp_valid included, because
the DACs put them out too. While ENABLE is 0 the tables are not read and no sample sets a flag. The bit is that of
the input lane ``p`` (bits ``16p+15:16p`` of smp_data), whatever the coarse delay, so a sample of lane 2 always sets
bit 2.

Setting and clearing are ordered by input cycle. Take a write to SAT performed in the core cycle in which the input
register takes input cycle ``w``, which is the cycle whose frame position a FRAME read performed at that point
returns. The write clears the flags of samples from input cycles up to ``w - 5``. A saturated sample of input cycle
``w - 4`` or later sets its bit again, so a saturation that meets a clearing write in the same cycle leaves the bit
set and no saturation is lost. A read of SAT performed in input cycle ``r`` shows the samples from input cycles up
to ``r - 5``.

For example, with lane 1 saturating on every sample, a write of 0x2 is answered OKAY and a read right after it still
shows bit 1. With lane 1 saturating in one input cycle only, a clearing write performed at least five input cycles
later leaves bit 1 at 0, and one performed four input cycles later or earlier leaves it at 1.

Coefficient sets and swaps
--------------------------

The FIR uses the active set, the LMS engine and software write the shadow set. A commit marks the shadow set pending,
and a swap copies every shadow value, rounded to its 12 upper bits and saturated, into the active set and clears the
pending mark. The shadow is left as it is, including its fraction bits.

A free-running frame counter divides the sample stream into frames of 512 cycles. The first cycle that the input
register takes after core reset is cycle 0 of frame 0. A swap happens only at a frame boundary, on the first boundary
after the commit, and every output sample of one frame is computed with one set: the taps and the offsets change on the
same sample. SWAP_COUNT counts swaps. The swap decision of frame ``F`` is made in input cycle ``512 F + 4``, when stage
4 takes the frame's cycle 0. A commit performed up to ``512 F + 3`` goes live at frame ``F``, one performed in ``512 F +
4`` or later at frame ``F + 1``, and reads performed from ``512 F + 5`` on show the swap.

While the LMS engine owns the shadow set (STATUS.LMS_OWNS_SHADOW, from its first write until the swap that follows its
commit), and while any commit is pending, shadow writes get ERROR. CMD.COMMIT gets ERROR while the LMS engine owns the
shadow set and is accepted, with no further effect, while a software commit is pending. The LMS engine starts writing
only when no commit is pending, so every swap carries one complete set.

Capture and calibration
-----------------------

A capture starts on a frame boundary, at the first frame that begins after the request, with the datapath enabled
throughout the whole frame before it, no LMS pass running and no LMS commit pending. Residual word ``i`` (0 to 511) holds the
residuals of the samples in cycle ``i`` of that frame. Observation word ``i`` holds obs_data and obs_valid as the port
showed them ``CAP_LAG`` cycles after that sample cycle, on the same edge at which the input register would take
cycle ``i + CAP_LAG``. CAP_VALID rises when both captures are complete.

CMD.CAPTURE requests one capture. CMD.CALIBRATE requests one capture followed by an LMS pass and an LMS commit.
CTRL.CAL_AUTO acts as a CMD.CALIBRATE made in every input cycle, from the one after the CTRL write that sets it to the
one of the write that clears it, in which such a write would be accepted. So after an LMS commit in ``c`` the next
calibration is requested in ``c + 1``, after a capture of CMD.CAPTURE in the cycle after that capture is complete, and
after ENABLE is set again in the cycle after that write, and a CAL_AUTO write performed when FRAME reads 511 first
captures the frame after next. Clearing CAL_AUTO stops nothing that is already requested or running. The LMS pass reads
both captures, computes the updates of the specification (section Arithmetic, LMS update), waits until no commit is
pending, writes the shadow set and commits. PASS_COUNT counts LMS commits.

An LMS pass takes a fixed number of cycles. When no commit is pending as it gets ready to write, the pass on the capture
of frame ``f`` makes its commit in input cycle ``512 f + max(CAP_LAG, 5) + 1037 + 4 TAPS``, which is
``512 f + max(CAP_LAG, 5) + 1061`` as built, with CAP_LAG as it was when the capture started. A STATUS read performed
in that cycle (section Requests that meet) still shows LMS_BUSY, and one performed in the next cycle shows
COMMIT_PENDING.

Requests that meet
------------------

The bridge carries one AHB transfer at a time, so register accesses are in AHB order. The register file takes each
access in one core cycle, and the access is said to be performed in that input cycle, whose frame position a FRAME read
performed there returns. The front end hands a transfer to the bridge on the fourth hclk edge after the one that samples
its address phase, because the acknowledge of the transfer before has always fallen by then at the specification's clock
rates. The access is then performed in the input cycle taken on the fourth core_clk rising edge after that hclk edge, or
on the fifth when the request synchronizer resolves one edge late. In a simulation without delays it is always the
fourth.

The cases below can meet on one resource, and each row gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Table access while ENABLE is 1
     - ERROR, no change. The datapath owns the tables.
   * - Table access just after ENABLE was cleared
     - Accepted. The bridge waits, at most three core cycles, for the datapath's last table read.
   * - Capture window read while ENABLE is 1
     - ERROR. Capture and LMS engine own the capture macros while enabled.
   * - Shadow write while a commit is pending or the LMS engine owns the shadow set
     - ERROR, no change.
   * - CMD.COMMIT while the LMS engine owns the shadow set
     - ERROR.
   * - CMD.COMMIT while a software commit is pending
     - OKAY, nothing changes.
   * - Commit and frame boundary in the same cycle
     - The commit goes live at that frame, because the frame's swap decision is made four cycles later (section
       Coefficient sets and swaps). A commit performed in the cycle of the swap decision, ``512 F + 4``, waits for
       the next boundary.
   * - LMS pass ready to write while a software commit is pending
     - The engine waits for the swap and then writes and commits its own set, which is swapped at a later boundary.
       After the swap of frame ``F`` the engine commits in input cycle ``512 F + 4 TAPS + 12``, which is
       ``512 F + 36`` as built.
   * - CMD.CAPTURE or CMD.CALIBRATE while ENABLE is 0, or while a capture or LMS pass is running or requested
     - ERROR. An LMS pass ends with its commit, so a request while that commit waits for its swap is accepted, and
       its capture starts at the first boundary after the swap. A request that meets the commit itself gets the
       outcome of the table below.
   * - CMD.CAPTURE or CMD.CALIBRATE performed in the cycle of CAL_AUTO's own request
     - OKAY, and the two make one calibration.
   * - CMD written with 0, or with several bits set
     - 0 is accepted and does nothing. Several bits are taken together or, if any of them would get ERROR, not at
       all.
   * - COARSE_DELAY write outside 36 to 44, or changing ``D mod 4`` while ENABLE is 1
     - ERROR, no change.
   * - ENABLE cleared during a capture, LMS pass or before an LMS commit's swap
     - Abort as in section Datapath enable.
   * - Shadow read while the LMS engine writes
     - The order is free: the read returns the old or the new value of that word.
   * - ENABLE cleared while the LMS engine writes the shadow set
     - The writes stop and no commit follows, so the active set is not touched. The shadow may then hold new values
       for some taps and old values for others, and STATUS.ABORTED is set, so software must write the whole shadow
       set again before it commits.
   * - ENABLE taking effect in the cycle of the LMS engine's last shadow write (a CTRL write performed in the cycle
       before the commit)
     - That write and the commit are made, and PASS_COUNT counts the commit. The commit is cancelled at once, as in
       section Datapath enable, and because the pass was still running in that cycle STATUS.ABORTED is set and
       CAP_VALID is cleared. The shadow holds the whole LMS set and the active set is not touched.
   * - First AHB access with its address phase on the second hclk edge after core_rst_n rises
     - The order is free: it gets ERROR or is served.
   * - SAT write of 1 to a bit in the cycle of a saturation of that lane
     - The bit stays set (section Saturation flags).
   * - SAT write while ENABLE is 1
     - Accepted. Saturations keep setting bits while and after it is performed.

A CMD.CAPTURE or CMD.CALIBRATE write performed in the input cycle of an LMS commit or earlier gets ERROR, and one
performed later gets OKAY. With CAL_AUTO set, its own request in ``c + 1`` makes a write performed from ``c + 2`` on get
ERROR. Seen from the bus, take ``c`` as the input cycle of the commit (section Capture and calibration) and ``k`` as the
input cycle taken on the fourth core_clk rising edge after the hclk edge that hands the write to the bridge. Because the
synchronizer may take one edge more, the write is performed in ``k`` or ``k + 1``, which gives a span of one core_clk
cycle in which either outcome is allowed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycle ``k``
     - Outcome
   * - ``k < c``
     - ERROR. The pass is still running, and nothing is requested.
   * - ``k = c``
     - ERROR, or OKAY with the request taken as one made while the commit waits for its swap.
   * - ``k > c``
     - OKAY. The request is made while the commit waits, and its capture starts at the first boundary after the swap.

In time, the span is the core_clk cycle between the rising edges that take input cycles ``c - 4`` and ``c - 3``, and
a write handed over inside it may get either answer. With CAP_LAG at 12 and the capture of frame 52, for example, the
commit is made in input cycle 27697. A write handed over after the rising edge that takes input cycle 27694 gets OKAY,
and one handed over before the rising edge that takes input cycle 27693 gets ERROR.

Resets
------

core_rst_n resets the core domain: pipeline, register file (SAT included), coefficient sets, capture and LMS control. It goes through a
two-flop synchronizer, so the core domain leaves reset on the second core_clk edge after the pin rises in simulation
(second or third in silicon), and the next edge takes the first sample. The level tables and the capture memories keep
their contents.

Two mends change what the lanes show at a core reset, and each release has them or not as the table gives. The lane
hold (DR24) holds the lanes at their idle codes after a reset until the first new sample reaches them. The lane clock
hold keeps a lane that CTRL.LANE_EN held off before the reset from getting an early dac_ck edge at the reset's first
edge. The ECOs change routed databases, and their lanes behave as their RTL gives. ECO 2's RTL is the derivative's,
that of ECO 3 and of the derivative's first ECO is the derivative's with the lane clock hold, and ECO 4's is release
1.1's with both mends. A release without a mend keeps that fault, and the last column gives the configuration that
replaces it in its slot for a new tape-out.

.. list-table::
   :header-rows: 1
   :widths: 18 9 13 17 43

   * - Configuration
     - Release
     - Lane hold
     - Lane clock hold
     - For a new tape-out
   * - dcal
     - 1.0
     - no
     - no
     - keeps both faults, replaced by dcal_lp_eco3 (1.8) in the 3:2 slot
   * - dcal_eco1
     - 1.1
     - no
     - no
     - keeps both faults, replaced by dcal_lp_eco3 (1.8) in the 3:2 slot
   * - dcal_1100
     - 1.2
     - no
     - no
     - keeps both faults, replaced by dcal_1100_eco1 (1.9) at 1.1 GHz
   * - dcal_lp
     - 1.4
     - no
     - no
     - keeps both faults, replaced by dcal_lp_eco3 (1.8) in the 3:2 slot
   * - dcal_2to1
     - 1.5
     - yes
     - no
     - replaced by dcal_2to1_eco1 (1.8) in the 2:1 slot
   * - dcal_lp_eco2
     - 1.7
     - yes
     - no
     - replaced by dcal_lp_eco3 (1.8) in the 3:2 slot
   * - dcal_lp_eco3
     - 1.8
     - yes
     - yes
     - 3:2 slot
   * - dcal_2to1_eco1
     - 1.8
     - yes
     - yes
     - 2:1 slot
   * - dcal_1100_eco1
     - 1.9
     - yes
     - yes
     - 3:2 slot at 1.1 GHz

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - core_rst_n low, alone
     - Samples and observation words are ignored. The coarse lanes drive 0x80 and the fine lanes 0 within two
       core_clk cycles of the synchronized reset, and for the length of the pipeline after it ends, once the reset
       has lasted long enough to fill the pipeline with zero samples. Without the lane hold a synchronized reset
       of only one to three cycles does not: the samples that were already in the pipeline can still leave on the
       lanes after it ends (*DCAL design review*, DR24 and DR51). Releases 1.5, 1.7, 1.8 and 1.9 hold the lanes instead,
       after a reset of any length, as the next row gives. Every AHB access
       gets ERROR. The AHB side keeps running. SAT reads 0 after the reset, and a sample that was in the pipeline
       when the reset came does not set it.
   * - Lanes after a core reset, releases with the lane hold
     - Within two core_clk cycles of the synchronized reset the coarse lanes drive 0x80 and the fine lanes 0, and
       they keep these codes, whatever the reset's length, until the first sample taken after the reset reaches
       them. That sample is cycle 0 of frame 0, and it leaves in output cycle 9 (counted from the edge that took it
       into the input register). From then on every lane word is the model's, in which the residuals before cycle 0
       are 0 and the coarse codes before it are 0x80 (DCAL specification, section Arithmetic), so no sample from
       before the reset leaves the block. Because ENABLE is 0 after the reset, the lanes in fact show the idle codes
       until the first sample taken with ENABLE set reaches them.
   * - Lanes that CTRL.LANE_EN holds off when a core reset comes, releases with the lane clock hold
     - The reset sets LANE_EN to 0xF at the first edge of the synchronized reset. A held lane's dac_ck stays low
       through that cycle, its gate passes its first pulse on the next edge, and dac_ck first rises at the falling
       edge of core_clk after it, half a cycle after the lane's first launch. A lane that was running keeps running
       through the reset. Without the lane clock hold, a held lane's dac_ck rises together with core_clk at the
       first edge of the reset and stays high for that cycle, so the DAC sees an edge half a cycle ahead of the
       other lanes' grid and takes a word that no launch refreshed.
   * - core_rst_n falls while an AHB access is in the bridge
     - The access ends with ERROR, and the bridge is idle again with no request left for the core side. A table write
       that met the reset may or may not have been made, and every register is reset anyway.
   * - core_rst_n low for a few core_clk cycles only, at any step of an access
     - There is no minimum low time. A pulse that the synchronizer misses does nothing. Otherwise the access is
       either performed once with its own address and data, or ends with ERROR (performed once or not at all), and
       a read that ends OKAY returns its own word. The core side never performs an access twice, because after its
       reset it answers a request that is already up with ERROR, and performs only requests that rise after it has
       seen the request line low. The AHB side raises its next request at least five hclk cycles after the last one
       fell, and only while its synchronized acknowledge is low, so an acknowledge raised for the earlier access has
       fallen by then and cannot end the next one.
   * - First AHB access after core_rst_n rises
     - The AHB side sees the release on the second or third hclk edge after the pin rises. An access whose address
       phase comes before that gets ERROR, and every access from the third hclk edge on is served. After a pulse
       that at most one hclk edge found low, that access may instead be served, once, with its own address and
       data.
   * - First samples after core_rst_n rises
     - The sample taken on the first edge after the core domain leaves reset is cycle 0 of frame 0 and goes through the
       datapath with the fixed latency.
   * - hresetn low, alone
     - The AHB front end is in reset and, from the third hclk edge after the pin falls, drives hreadyout 1, hresp OKAY
       and hrdata 0. The core domain keeps running,
       and its registers keep their values. SAT keeps its flags, and saturations go on setting them.
   * - hresetn falls during a transfer
     - The front end takes the write data on the first hclk edge after the address phase, and the transfer is completed
       in the core if hresetn is still high on the next edge. Otherwise it is discarded, so the core never performs an
       access that the master did not make. A transfer already handed to the core completes there, and its response is
       lost.
   * - First AHB access after hresetn rises
     - A transfer in the first cycle after the pin rises is taken and served normally.

Error responses use the two-cycle AHB-Lite ERROR response. hreadyout is low while a transfer waits for the core domain.

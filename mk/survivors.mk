# Survivors of the sign-off's mutant draw

.PHONY: survivor-proofs survivor-proofs-test survivor-hold survivor-hold-test

SURVIVOR_BUILD   = build/survivors
SURVIVOR_SECONDS ?= 300

# The part is the AHB front end, the bridge, the register file, the coarse
# units and the capture unit. The units left out become free inputs, and
# everything that the part drives into them is compared.
SURVIVOR_PROOF = python3 tests/proofs/survivor_proof.py --seconds $(SURVIVOR_SECONDS) \
	--cut-out dcal_coef_bank --cut-out dcal_lms --cut-out dcal_fir --cut-out dcal_coarse_delay \
	--cut-out dcal_sram_256x32 --cut-out dcal_sram_256x64

SURVIVOR_REL  = --design design.json
SURVIVOR_ECO1 = --design eco/dcal_eco1.json --source-patch eco/rtl.patch
SURVIVOR_LP   = --design eco/dcal_lp.json --source-patch eco/rtl.patch --source-patch eco/lp_rtl.patch
SURVIVOR_2TO1 = --design eco/dcal_2to1.json --source-patch eco/rtl.patch --source-patch eco/lp_rtl.patch \
	--source-patch eco/2to1_rtl.patch

# The bridge's survivor holds with two core_clk edges in every hclk period,
# which covers every period of the bench's sweep. The register file's needs
# three, which the specification's clocks give (four, or three under drift).
SURVIVOR_BRIDGE = --mutant tests/cases/survivors/bridge_write_every_cycle.patch --ratio 2
SURVIVOR_REGS   = --mutant tests/cases/survivors/regs_read_bit3_without_hit.patch --ratio 3

# $(call SURVIVOR_RUN,NAME,ARGUMENTS)
SURVIVOR_RUN = $(SURVIVOR_PROOF) --name $(1) --work $(SURVIVOR_BUILD)/$(1) $(2)

# The bridge's write flag taken on every edge (release 1.0's, ECO 1's and the
# grade's 104, the revision's 111, the derivative's 112), in functional use
.PHONY: survivor-bridge-rel survivor-bridge-eco1 survivor-bridge-lp survivor-bridge-2to1

survivor-bridge-rel:
	$(call SURVIVOR_RUN,bridge_rel,$(SURVIVOR_REL) $(SURVIVOR_BRIDGE))

survivor-bridge-eco1:
	$(call SURVIVOR_RUN,bridge_eco1,$(SURVIVOR_ECO1) $(SURVIVOR_BRIDGE))

survivor-bridge-lp:
	$(call SURVIVOR_RUN,bridge_lp,$(SURVIVOR_LP) $(SURVIVOR_BRIDGE))

survivor-bridge-2to1:
	$(call SURVIVOR_RUN,bridge_2to1,$(SURVIVOR_2TO1) $(SURVIVOR_BRIDGE))

# Bit 3 of an index-9 read outside the register block (ECO 1's and the
# grade's 28, the revision's 29, the derivative's 30)
.PHONY: survivor-regs-eco1 survivor-regs-lp survivor-regs-2to1

survivor-regs-eco1:
	$(call SURVIVOR_RUN,regs_eco1,$(SURVIVOR_ECO1) $(SURVIVOR_REGS))

survivor-regs-lp:
	$(call SURVIVOR_RUN,regs_lp,$(SURVIVOR_LP) $(SURVIVOR_REGS))

# The lane hold reads only core_clk and the core reset, so it is left out as
# well. With it in, the prover had no answer in 300 s.
survivor-regs-2to1:
	$(call SURVIVOR_RUN,regs_2to1,$(SURVIVOR_2TO1) $(SURVIVOR_REGS) --cut-out dcal_lane_hold)

# The derivative's 7 inverts bit 1 of the hold count's next value on every
# edge, so the count runs 2, 1, 0, 3, 6, 5, 4, 7 and the hold still falls on
# the eighth edge. The lane hold alone is proved, since its one output is all
# that the block sees of it, and the same proof must find a hold of six edges.
.PHONY: survivor-hold-proof survivor-hold-proof-test

SURVIVOR_UNIT = python3 tests/proofs/unit_proof.py --unit $(D21_SRC)/rtl/dcal_lane_hold.sv

survivor-hold-proof: dcal_2to1-src
	$(SURVIVOR_UNIT) --name hold_2to1 --work $(SURVIVOR_BUILD)/hold_2to1 \
		--mutant tests/cases/survivors/lane_hold_count_bit1.patch

survivor-hold-proof-test: dcal_2to1-src
	$(SURVIVOR_UNIT) --name hold_2to1_six --work $(SURVIVOR_BUILD)/hold_2to1_six --expect different \
		--mutant tests/cases/survivors/lane_hold_count_two.patch

survivor-proofs: survivor-bridge-rel survivor-bridge-eco1 survivor-bridge-lp survivor-bridge-2to1 \
	survivor-regs-eco1 survivor-regs-lp survivor-regs-2to1 survivor-hold-proof

# Each proof must fail on a mutant that is not equal and that the bench
# catches: a read of SAT with a high bit set, and a bridge that answers a
# request found up before it is armed without an error. The bridge's survivor
# itself is not equal in scan_mode, where both trees run on scan_clk and an
# AHB reset during a table access lets the write flag change under the access.
# That counterexample keeps the AHB reset rules, so a real master can make it.
survivor-proofs-test: survivor-hold-proof-test
	$(call SURVIVOR_RUN,regs_eco1_high_bit,$(SURVIVOR_ECO1) --expect different \
		--mutant tests/cases/eco1_mutants/read_high_bit.patch)
	$(call SURVIVOR_RUN,bridge_rel_failed,$(SURVIVOR_REL) --ratio 2 --expect different \
		--mutant tests/cases/survivors/bridge_failed_inverted.patch)
	$(call SURVIVOR_RUN,bridge_rel_scan,$(SURVIVOR_REL) $(SURVIVOR_BRIDGE) --scan --ahb-reset --expect different)
	@echo "survivor-proofs-test: each proof fails on a mutant that is not equal"

# A hold of six edges shows at the coarse lanes when a COARSE_DELAY write to
# 44 follows a one-cycle core reset at once. The run
# passes on the derivative's RTL and on hold_at_launch, which is listed as
# equivalent, and must fail on the mutant. Each copy of the RTL is made here
# from the released RTL and the patches, so that the derivative's own folder
# is left to its targets.
SURVIVOR_HOLD         = $(SURVIVOR_BUILD)/hold
SURVIVOR_HOLD_BENCH   = tests/d21/dcal_hold_delay_tb.sv
SURVIVOR_HOLD_PATCHES = eco/rtl.patch eco/lp_rtl.patch eco/2to1_rtl.patch

# $(call SURVIVOR_HOLD_RUN,DIR,PATCHES)
define SURVIVOR_HOLD_RUN
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/
	for patch in $(SURVIVOR_HOLD_PATCHES) $(2); do \
		patch -s -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dcal_hold_delay_tb -Mdir $(1)/verilator \
		$(SIM_CELLS) $(patsubst $(D21_SRC)/%,$(1)/%,$(D21_RTL)) $(SRAM_MODELS) $(SURVIVOR_HOLD_BENCH) \
		> $(1)/verilator.log 2>&1 || { tail -20 $(1)/verilator.log; exit 1; }
	$(1)/verilator/Vdcal_hold_delay_tb +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) > $(1)/run.log 2>&1 || true
	cat $(1)/run.log
endef

survivor-hold: $(SIM_CELLS)
	$(call SURVIVOR_HOLD_RUN,$(SURVIVOR_HOLD)/rtl_run,)
	grep -q "^HOLD DELAY PASS" $(SURVIVOR_HOLD)/rtl_run/run.log
	$(call SURVIVOR_HOLD_RUN,$(SURVIVOR_HOLD)/hold_at_launch,tests/cases/2to1_mutants/hold_at_launch.patch)
	grep -q "^HOLD DELAY PASS" $(SURVIVOR_HOLD)/hold_at_launch/run.log

survivor-hold-test: $(SIM_CELLS)
	$(call SURVIVOR_HOLD_RUN,$(SURVIVOR_HOLD)/mutant,tests/cases/survivors/lane_hold_count_two.patch)
	grep -q "^HOLD DELAY FAIL" $(SURVIVOR_HOLD)/mutant/run.log
	grep -q "lanes c0c0 c0c0" $(SURVIVOR_HOLD)/mutant/run.log
	@echo "survivor-hold-test: the run fails on the hold of six edges"

# 2:1 derivative's RTL: the proof of the lane hold against the low-power
# revision, the four-state reset run and the mutants of the hold. The last
# two also serve every configuration with the derivative's RTL, through the
# HOLD_ settings of dcal_2to1_bench.mk.

# Proof of the derivative against the low-power revision. The lane hold is
# replaced by one that never holds, and the synthesis of that RTL must equal
# both the low-power revision's RTL and the RTL it came from. Replaced by one
# that always holds, it must equal the low-power revision with its transport
# stage loading the reset code. So the hold reaches nothing but the transport
# stage, and with it released the two RTLs are equal. Last, the derivative's
# own netlist must equal its RTL.
.PHONY: dcal_2to1-rtl-proof dcal_2to1-rtl-proof-test

D21_PROOF    = $(D21_BUILD)/rtl_proof
D21_HOLD     = $(D21_SRC)/rtl/dcal_lane_hold.sv
D21_LP_HELD  = $(D21_PROOF)/lp_held

# $(call D21_STUB_RTL,STUB,RTL)
D21_STUB_RTL = $(patsubst $(D21_HOLD),$(1),$(2))

# $(call D21_STUB_PROOF,NAME,STUB,REFERENCE), with the synthesis in
# $(D21_PROOF)/NAME and a proof against REFERENCE and one against its own RTL
define D21_STUB_PROOF
	test "$(words $(filter $(2),$(call D21_STUB_RTL,$(2),$(D21_RTL))))" = 1
	mkdir -p $(D21_PROOF)/$(1)
	$(call SYNTH_COMMAND,$(D21_PROOF)/$(1)) $(call D21_STUB_RTL,$(2),$(D21_RTL)) > $(D21_PROOF)/$(1)/synth.log 2>&1 \
		|| { tail -20 $(D21_PROOF)/$(1)/synth.log; exit 1; }
	$(call EQUIVALENCE_COMMAND,$(D21_PROOF)/$(1)/$(TOP).v,$(D21_PROOF)/$(1)/stages,$(D21_PROOF)/$(1)_low_power) $(3)
	$(call EQUIVALENCE_COMMAND,$(D21_PROOF)/$(1)/$(TOP).v,$(D21_PROOF)/$(1)/stages,$(D21_PROOF)/$(1)_rtl) \
		$(call D21_STUB_RTL,$(2),$(D21_RTL))
endef

dcal_2to1-rtl-proof: dcal_2to1-synth dcal_lp-src
	rm -rf $(D21_PROOF)
	mkdir -p $(D21_LP_HELD)
	cp -r $(LP_SRC)/rtl $(D21_LP_HELD)/
	patch -s -d $(D21_LP_HELD) -p1 --no-backup-if-mismatch < tests/cases/lp_transport_held.patch
	$(call D21_STUB_PROOF,released,tests/cases/dcal_lane_hold_released.sv,$(LP_RTL))
	$(call D21_STUB_PROOF,held,tests/cases/dcal_lane_hold_held.sv,$(patsubst $(LP_SRC)/%,$(D21_LP_HELD)/%,$(LP_RTL)))
	$(call EQUIVALENCE_COMMAND,$(D21_BUILD)/synth/$(TOP).v,$(D21_BUILD)/synth/stages,$(D21_PROOF)/netlist) \
		$(D21_RTL)
	@echo "dcal_2to1-rtl-proof: the derivative is the low-power revision with its transport stages held by the hold"

# Each half of the proof must fail on a wrong fix. With the hold released, a
# transport stage reset by the hold alone has lost its reset, and loads a
# stale word on the first reset edge, which the launch flops send after a
# one-edge reset. With the hold held, a hold that also stops the forwarded
# clocks takes dac_ck off the lanes. A hold that also stops the frame counter
# made the checker end without an answer, because only a register read
# frames later shows it, so it stays a mutant for the bench.
D21_PROOF_BAD = $(D21_PROOF)/bad

# $(call D21_BAD_PROOF,MUTANT,STUB,REFERENCE)
define D21_BAD_PROOF
	mkdir -p $(D21_PROOF_BAD)/$(1)/synth
	cp -r $(D21_SRC)/rtl $(D21_PROOF_BAD)/$(1)/
	patch -s -d $(D21_PROOF_BAD)/$(1) -p1 --no-backup-if-mismatch < tests/cases/2to1_mutants/$(1).patch
	$(call SYNTH_COMMAND,$(D21_PROOF_BAD)/$(1)/synth) \
		$(patsubst $(D21_SRC)/%,$(D21_PROOF_BAD)/$(1)/%,$(call D21_STUB_RTL,$(2),$(D21_RTL))) \
		> $(D21_PROOF_BAD)/$(1)/synth.log 2>&1 || { tail -20 $(D21_PROOF_BAD)/$(1)/synth.log; exit 1; }
	status=0; \
	$(call EQUIVALENCE_COMMAND,$(D21_PROOF_BAD)/$(1)/synth/$(TOP).v,$(D21_PROOF_BAD)/$(1)/synth/stages,$(D21_PROOF_BAD)/$(1)/proof) \
		$(3) > $(D21_PROOF_BAD)/$(1)/proof.log 2>&1 || status=$$?; \
	echo "$(1): proof ends with exit $$status"; \
	test $$status -eq 1
endef

dcal_2to1-rtl-proof-test: dcal_2to1-src dcal_lp-src
	rm -rf $(D21_PROOF_BAD)
	mkdir -p $(D21_PROOF_BAD)/lp_held
	cp -r $(LP_SRC)/rtl $(D21_PROOF_BAD)/lp_held/
	patch -s -d $(D21_PROOF_BAD)/lp_held -p1 --no-backup-if-mismatch < tests/cases/lp_transport_held.patch
	$(call D21_BAD_PROOF,transport_reset_from_hold,tests/cases/dcal_lane_hold_released.sv,$(LP_RTL))
	$(call D21_BAD_PROOF,forward_held,tests/cases/dcal_lane_hold_held.sv,$(patsubst $(LP_SRC)/%,$(D21_PROOF_BAD)/lp_held/%,$(LP_RTL)))
	@echo "dcal_2to1-rtl-proof-test: each half of the proof fails on its wrong fix"

# Four-state reset run, with every clock gate's enable and the lane hold's
# state checked beside the outputs
.PHONY: dcal_2to1-reset dcal_2to1-reset-test

HOLD_RESET_CHECKS = tests/reset/dcal_gate_enables.sv tests/reset/dcal_lane_hold_check.sv

define HOLD_RESET_STEPS
	$(HOLD_MAKE) reset-sim RESET_CHECKS="$(HOLD_RESET_CHECKS)"
	grep "^gate enable\|^lane hold" $(HOLD_BUILD)/reset/reset.log
	test $$(grep -c "^gate enable .* 0 unknown, PASS$$" $(HOLD_BUILD)/reset/reset.log) -eq 10
	test $$(grep -c "^lane hold .* 0 unknown, PASS$$" $(HOLD_BUILD)/reset/reset.log) -eq 1
endef

dcal_2to1-reset: dcal_2to1-src
	$(HOLD_RESET_STEPS)

# The check must fail on a hold whose count the reset does not clear, which
# leaves the hold unknown although every output is known
HOLD_RESET_BAD = $(HOLD_BUILD)/reset_bad

define HOLD_RESET_TEST_STEPS
	rm -rf $(HOLD_RESET_BAD)
	mkdir -p $(HOLD_RESET_BAD)
	cp -r $(HOLD_SRC)/rtl $(HOLD_RESET_BAD)/
	patch -s -d $(HOLD_RESET_BAD) -p1 --no-backup-if-mismatch < tests/cases/2to1_mutants/count_not_reset.patch
	! $(MAKE) --no-print-directory BUILD=$(HOLD_RESET_BAD) RTL="$(patsubst $(HOLD_SRC)/%,$(HOLD_RESET_BAD)/%,$(HOLD_RTL))" \
		RESET_CHECKS="$(HOLD_RESET_CHECKS)" reset-sim > $(HOLD_RESET_BAD)/make.log 2>&1
	grep -q "^lane hold .*u_lane_hold.* FAIL$$" $(HOLD_RESET_BAD)/reset/reset.log
	@echo "$@: the check fails on a hold count that no reset clears"
endef

dcal_2to1-reset-test: dcal_2to1-src
	$(HOLD_RESET_TEST_STEPS)

# Mutants of the lane hold, run through the derivative's bench with the clock
# gate and lane hold watches bound in. A hold one edge short or long, and a
# count that the reset leaves alone, look the same at the ports because
# ENABLE is 0 after a reset, so the hold watch catches them. A mutant that
# neither the ports nor the watches can show is listed with the reason.
.PHONY: dcal_2to1-mutants

HOLD_MUTANTS = $(sort $(wildcard tests/cases/2to1_mutants/*.patch))

define HOLD_MUTANT_STEPS
	$(MAKE) --no-print-directory $(SIM_CELLS)
	python3 scripts/eco1_mutants.py --design $(HOLD_DESIGN) --source $(HOLD_SRC) --work $(HOLD_BUILD)/mutants \
		--verilator "$(VERILATOR)" --models $(SIM_CELLS) $(SRAM_MODELS) $(D21_WATCH) --threads $(SIM_THREADS) --jobs 1 \
		--extra-from $(HOLD_SIGNOFF) --equivalent tests/cases/2to1_mutants_equivalent.txt \
		--report $(HOLD_BUILD)/mutants.txt $(HOLD_MUTANTS)
endef

dcal_2to1-mutants: dcal_2to1-src
	$(HOLD_MUTANT_STEPS)

# The judge must let an unchanged design through with the watches bound in:
# a mutant that only rewords a comment survives every run, so the target
# fails and names it
.PHONY: dcal_2to1-mutants-test

define HOLD_MUTANT_TEST_STEPS
	$(MAKE) --no-print-directory $(SIM_CELLS)
	! python3 scripts/eco1_mutants.py --design $(HOLD_DESIGN) --source $(HOLD_SRC) --work $(HOLD_BUILD)/mutants_none \
		--verilator "$(VERILATOR)" --models $(SIM_CELLS) $(SRAM_MODELS) $(D21_WATCH) --threads $(SIM_THREADS) --jobs 1 \
		--extra-from $(HOLD_SIGNOFF) --report $(HOLD_BUILD)/mutants_none.txt tests/cases/2to1_mutant_none.patch
	grep -q "^FAIL 2to1_mutant_none survives every run" $(HOLD_BUILD)/mutants_none.txt
	@echo "$@: an unchanged design passes every run with the watches bound in"
endef

dcal_2to1-mutants-test: dcal_2to1-src
	$(HOLD_MUTANT_TEST_STEPS)

# The derivative's bench checks, also run by every configuration that has
# the derivative's RTL and bench. Such a configuration sets the HOLD_
# variables for its own targets and gives each target the steps below.

# The derivative's settings
dcal_2to1-%: HOLD_BUILD   = $(D21_BUILD)
dcal_2to1-%: HOLD_SRC     = $(D21_SRC)
dcal_2to1-%: HOLD_DESIGN  = $(D21_DESIGN)
dcal_2to1-%: HOLD_RTL     = $(D21_RTL)
dcal_2to1-%: HOLD_SIGNOFF = signoff/$(TOP)_2to1.toml
dcal_2to1-%: HOLD_MAKE    = $(D21_MAKE)

# DR24: the reset_hold run built with the low-power revision's RTL and with
# the configuration's
#
# On the revision's RTL the run must fail, and its first mismatch must be a
# lane word made of samples from before a one-cycle core reset, so that a
# crash or another fault is not taken for DR24. On the configuration's RTL
# the run must pass with no lane word off the idle codes.
.PHONY: dcal_2to1-dr24

HOLD_DR24_DIR   = $(HOLD_BUILD)/hold_bench
HOLD_BENCH      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(HOLD_DESIGN)'))['bench']['files']))")
HOLD_DR24_RUN   = $(shell python3 -c "import tomllib; \
	runs = [run for bench in tomllib.load(open('$(HOLD_SIGNOFF)', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=reset_hold'))")
HOLD_DR24_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -o bench
HOLD_DR24_LINE  = ^MISMATCH \[reset_hold\] cycle [0-9]+ at [0-9.]+ ns: (C0|C1|F0|F1) [0-9a-f]+ in output cycle [0-8] \
after a core reset of 1 cycle, the idle word is (8080|0), from samples taken before the reset$$

# The configuration's RTL is built in 2to1, named after its RTL patch
define HOLD_DR24_STEPS
	test -n "$(HOLD_DR24_RUN)"
	rm -rf $(HOLD_DR24_DIR)
	mkdir -p $(HOLD_DR24_DIR)/lp $(HOLD_DR24_DIR)/2to1
	$(VERILATOR) $(HOLD_DR24_FLAGS) -Mdir $(HOLD_DR24_DIR)/lp/obj $(SIM_CELLS) $(SRAM_MODELS) $(LP_RTL) $(HOLD_BENCH) \
		> $(HOLD_DR24_DIR)/lp/build.log 2>&1 || { tail -20 $(HOLD_DR24_DIR)/lp/build.log; exit 1; }
	$(VERILATOR) $(HOLD_DR24_FLAGS) -Mdir $(HOLD_DR24_DIR)/2to1/obj $(SIM_CELLS) $(SRAM_MODELS) $(HOLD_RTL) $(HOLD_BENCH) \
		> $(HOLD_DR24_DIR)/2to1/build.log 2>&1 || { tail -20 $(HOLD_DR24_DIR)/2to1/build.log; exit 1; }

	! $(HOLD_DR24_DIR)/lp/obj/bench $(HOLD_DR24_RUN) > $(HOLD_DR24_DIR)/lp/reset_hold.log 2>&1
	grep -q "^BENCH FAIL" $(HOLD_DR24_DIR)/lp/reset_hold.log
	! grep -q "^BENCH PASS" $(HOLD_DR24_DIR)/lp/reset_hold.log
	grep -m 1 "^MISMATCH" $(HOLD_DR24_DIR)/lp/reset_hold.log | grep -Eq '$(HOLD_DR24_LINE)'
	grep -m 3 "^MISMATCH" $(HOLD_DR24_DIR)/lp/reset_hold.log

	$(HOLD_DR24_DIR)/2to1/obj/bench $(HOLD_DR24_RUN) > $(HOLD_DR24_DIR)/2to1/reset_hold.log 2>&1 \
		|| { tail -20 $(HOLD_DR24_DIR)/2to1/reset_hold.log; exit 1; }
	test "$$(grep "^BENCH" $(HOLD_DR24_DIR)/2to1/reset_hold.log | tail -1)" = "BENCH PASS"
	! grep -q "BENCH FAIL\|%Error\|^MISMATCH" $(HOLD_DR24_DIR)/2to1/reset_hold.log
	grep -q "core resets: .* lane words against the idle codes, 0 differed" $(HOLD_DR24_DIR)/2to1/reset_hold.log
	grep "core resets:" $(HOLD_DR24_DIR)/2to1/reset_hold.log
	@echo "$@: reset_hold fails on the low-power revision's RTL (DR24) and passes on $(HOLD_SRC)"
endef

dcal_2to1-dr24: dcal_2to1-src $(SIM_CELLS) $(SRAM_MODELS)
	$(HOLD_DR24_STEPS)

# A lane hold of six edges on the derivative's bench. reset_hold and the
# design file's run resets meet one- and two-cycle core resets with
# COARSE_DELAY writes, and both must fail, each first on a coarse lane word
# from before a one-cycle reset, so that a crash or a refusal of the bench is
# not taken for the short hold. The trial with the write handed over in the
# first cycle after the reset must show the word.
#
# The six-edge build sits inside the DR24 folder, which the DR24 steps remove,
# so the two targets of one configuration must not run at once.
.PHONY: dcal_2to1-hold-delay-test

HOLD_SIX_DIR    = $(HOLD_DR24_DIR)/six_edges
HOLD_SIX_PATCH ?= tests/cases/survivors/lane_hold_count_two.patch
HOLD_RESETS_RUN = $(shell python3 -c "import json; \
	runs = json.load(open('$(HOLD_DESIGN)'))['bench']['plusargs']; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=resets'))")
HOLD_SIX_LINE   = ^MISMATCH \[(reset_hold|resets)\] cycle [0-9]+ at [0-9.]+ ns: (C0|C1) [0-9a-f]+ in output cycle [0-8] \
after a core reset of 1 cycle, the idle word is 8080, from samples taken before the reset$$
HOLD_SIX_TRIAL  = with a COARSE_DELAY write of 44 handed to the bridge in cycle 0 after it: .*, [1-9][0-9]* differed

define HOLD_SIX_EDGE_STEPS
	test -n "$(HOLD_DR24_RUN)"
	test -n "$(HOLD_RESETS_RUN)"
	rm -rf $(HOLD_SIX_DIR)
	mkdir -p $(HOLD_SIX_DIR)
	cp -r $(HOLD_SRC)/rtl $(HOLD_SIX_DIR)/
	patch -s -d $(HOLD_SIX_DIR) -p1 --no-backup-if-mismatch < $(HOLD_SIX_PATCH)
	$(VERILATOR) $(HOLD_DR24_FLAGS) -Mdir $(HOLD_SIX_DIR)/obj $(SIM_CELLS) $(SRAM_MODELS) \
		$(patsubst $(HOLD_SRC)/%,$(HOLD_SIX_DIR)/%,$(HOLD_RTL)) $(HOLD_BENCH) \
		> $(HOLD_SIX_DIR)/build.log 2>&1 || { tail -20 $(HOLD_SIX_DIR)/build.log; exit 1; }

	! $(HOLD_SIX_DIR)/obj/bench $(HOLD_DR24_RUN) > $(HOLD_SIX_DIR)/reset_hold.log 2>&1
	! $(HOLD_SIX_DIR)/obj/bench $(HOLD_RESETS_RUN) > $(HOLD_SIX_DIR)/resets.log 2>&1
	for run in reset_hold resets; do \
		log=$(HOLD_SIX_DIR)/$$run.log; \
		grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
			&& grep -m 1 "^MISMATCH" $$log | grep -Eq '$(HOLD_SIX_LINE)' \
			&& grep -Eq "$(HOLD_SIX_TRIAL)" $$log \
			|| { echo "FAIL $$run does not show the hold of six edges, see $$log"; exit 1; }; \
		grep -m 1 "^MISMATCH" $$log; \
	done
	@echo "$@: reset_hold and resets fail on a hold of six edges"
endef

dcal_2to1-hold-delay-test: dcal_2to1-src $(SIM_CELLS) $(SRAM_MODELS)
	$(HOLD_SIX_EDGE_STEPS)

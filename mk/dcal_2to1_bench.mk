# DR24 on the derivative's bench: the reset_hold run built with the
# low-power revision's RTL and with the derivative's
#
# On the revision's RTL the run must fail, and its first mismatch must be a
# lane word made of samples from before a one-cycle core reset, so that a
# crash or another fault is not taken for DR24. On the derivative's RTL the
# run must pass with no lane word off the idle codes.
.PHONY: dcal_2to1-dr24

D21_DR24_DIR   = $(D21_BUILD)/hold_bench
D21_DR24_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('$(D21_DESIGN)'))['bench']['files']))")
D21_DR24_RUN   = $(shell python3 -c "import tomllib; \
	runs = [run for bench in tomllib.load(open('signoff/$(TOP)_2to1.toml', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=reset_hold'))")
D21_DR24_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -o bench
D21_DR24_LINE  = ^MISMATCH \[reset_hold\] cycle [0-9]+ at [0-9.]+ ns: (C0|C1|F0|F1) [0-9a-f]+ in output cycle [0-8] \
after a core reset of 1 cycle, the idle word is (8080|0), from samples taken before the reset$$

dcal_2to1-dr24: dcal_2to1-src $(SIM_CELLS) $(SRAM_MODELS)
	test -n "$(D21_DR24_RUN)"
	rm -rf $(D21_DR24_DIR)
	mkdir -p $(D21_DR24_DIR)/lp $(D21_DR24_DIR)/2to1
	$(VERILATOR) $(D21_DR24_FLAGS) -Mdir $(D21_DR24_DIR)/lp/obj $(SIM_CELLS) $(SRAM_MODELS) $(LP_RTL) $(D21_DR24_BENCH) \
		> $(D21_DR24_DIR)/lp/build.log 2>&1 || { tail -20 $(D21_DR24_DIR)/lp/build.log; exit 1; }
	$(VERILATOR) $(D21_DR24_FLAGS) -Mdir $(D21_DR24_DIR)/2to1/obj $(SIM_CELLS) $(SRAM_MODELS) $(D21_RTL) $(D21_DR24_BENCH) \
		> $(D21_DR24_DIR)/2to1/build.log 2>&1 || { tail -20 $(D21_DR24_DIR)/2to1/build.log; exit 1; }

	! $(D21_DR24_DIR)/lp/obj/bench $(D21_DR24_RUN) > $(D21_DR24_DIR)/lp/reset_hold.log 2>&1
	grep -q "^BENCH FAIL" $(D21_DR24_DIR)/lp/reset_hold.log
	! grep -q "^BENCH PASS" $(D21_DR24_DIR)/lp/reset_hold.log
	grep -m 1 "^MISMATCH" $(D21_DR24_DIR)/lp/reset_hold.log | grep -Eq '$(D21_DR24_LINE)'
	grep -m 3 "^MISMATCH" $(D21_DR24_DIR)/lp/reset_hold.log

	$(D21_DR24_DIR)/2to1/obj/bench $(D21_DR24_RUN) > $(D21_DR24_DIR)/2to1/reset_hold.log 2>&1 \
		|| { tail -20 $(D21_DR24_DIR)/2to1/reset_hold.log; exit 1; }
	test "$$(grep "^BENCH" $(D21_DR24_DIR)/2to1/reset_hold.log | tail -1)" = "BENCH PASS"
	! grep -q "BENCH FAIL\|%Error\|^MISMATCH" $(D21_DR24_DIR)/2to1/reset_hold.log
	grep -q "core resets: .* lane words against the idle codes, 0 differed" $(D21_DR24_DIR)/2to1/reset_hold.log
	grep "core resets:" $(D21_DR24_DIR)/2to1/reset_hold.log
	@echo "dcal_2to1-dr24: reset_hold fails on the low-power revision's RTL (DR24) and passes on the derivative's"

# A lane hold of six edges on the derivative's bench. reset_hold and the
# design file's run resets meet one- and two-cycle core resets with
# COARSE_DELAY writes, and both must fail, each first on a coarse lane word
# from before a one-cycle reset, so that a crash or a refusal of the bench is
# not taken for the short hold. The trial with the write handed over in the
# first cycle after the reset must show the word.
.PHONY: dcal_2to1-hold-delay-test

D21_SIX_DIR    = $(D21_DR24_DIR)/six_edges
D21_SIX_PATCH ?= tests/cases/survivors/lane_hold_count_two.patch
D21_RESETS_RUN = $(shell python3 -c "import json; \
	runs = json.load(open('$(D21_DESIGN)'))['bench']['plusargs']; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=resets'))")
D21_SIX_LINE   = ^MISMATCH \[(reset_hold|resets)\] cycle [0-9]+ at [0-9.]+ ns: (C0|C1) [0-9a-f]+ in output cycle [0-8] \
after a core reset of 1 cycle, the idle word is 8080, from samples taken before the reset$$
D21_SIX_TRIAL  = with a COARSE_DELAY write of 44 handed to the bridge in cycle 0 after it: .*, [1-9][0-9]* differed

dcal_2to1-hold-delay-test: dcal_2to1-src $(SIM_CELLS) $(SRAM_MODELS)
	test -n "$(D21_DR24_RUN)"
	test -n "$(D21_RESETS_RUN)"
	rm -rf $(D21_SIX_DIR)
	mkdir -p $(D21_SIX_DIR)
	cp -r $(D21_SRC)/rtl $(D21_SIX_DIR)/
	patch -s -d $(D21_SIX_DIR) -p1 --no-backup-if-mismatch < $(D21_SIX_PATCH)
	$(VERILATOR) $(D21_DR24_FLAGS) -Mdir $(D21_SIX_DIR)/obj $(SIM_CELLS) $(SRAM_MODELS) \
		$(patsubst $(D21_SRC)/%,$(D21_SIX_DIR)/%,$(D21_RTL)) $(D21_DR24_BENCH) \
		> $(D21_SIX_DIR)/build.log 2>&1 || { tail -20 $(D21_SIX_DIR)/build.log; exit 1; }

	! $(D21_SIX_DIR)/obj/bench $(D21_DR24_RUN) > $(D21_SIX_DIR)/reset_hold.log 2>&1
	! $(D21_SIX_DIR)/obj/bench $(D21_RESETS_RUN) > $(D21_SIX_DIR)/resets.log 2>&1
	for run in reset_hold resets; do \
		log=$(D21_SIX_DIR)/$$run.log; \
		grep -q "^BENCH FAIL" $$log && ! grep -q "^BENCH PASS" $$log \
			&& grep -m 1 "^MISMATCH" $$log | grep -Eq '$(D21_SIX_LINE)' \
			&& grep -Eq "$(D21_SIX_TRIAL)" $$log \
			|| { echo "FAIL $$run does not show the hold of six edges, see $$log"; exit 1; }; \
		grep -m 1 "^MISMATCH" $$log; \
	done
	@echo "dcal_2to1-hold-delay-test: reset_hold and resets fail on a hold of six edges"

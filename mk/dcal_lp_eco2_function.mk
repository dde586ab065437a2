# ECO 2's function checks, on the derivative's RTL and bench in the ECO's
# own sources. The layout ECO's folders in the same build are left alone.

# Settings
dcal_lp_eco2-%: HOLD_BUILD   = $(E2_BUILD)
dcal_lp_eco2-%: HOLD_SRC     = $(E2_SRC)
dcal_lp_eco2-%: HOLD_DESIGN  = $(E2_DESIGN)
dcal_lp_eco2-%: HOLD_RTL     = $(E2_RTL)
dcal_lp_eco2-%: HOLD_SIGNOFF = signoff/$(TOP)_lp_eco2.toml
dcal_lp_eco2-%: HOLD_MAKE    = $(MAKE) --no-print-directory BUILD=$(E2_BUILD) RTL="$(E2_RTL)"

# DR24 and the six-edge hold
.PHONY: dcal_lp_eco2-dr24 dcal_lp_eco2-hold-delay-test

dcal_lp_eco2-dr24: dcal_lp_eco2-src $(SIM_CELLS) $(SRAM_MODELS)
	$(HOLD_DR24_STEPS)

dcal_lp_eco2-hold-delay-test: dcal_lp_eco2-src $(SIM_CELLS) $(SRAM_MODELS)
	$(HOLD_SIX_EDGE_STEPS)

# Four-state reset
.PHONY: dcal_lp_eco2-reset dcal_lp_eco2-reset-test

dcal_lp_eco2-reset: dcal_lp_eco2-src
	$(HOLD_RESET_STEPS)

dcal_lp_eco2-reset-test: dcal_lp_eco2-src
	$(HOLD_RESET_TEST_STEPS)

# Mutants of the lane hold
.PHONY: dcal_lp_eco2-mutants dcal_lp_eco2-mutants-test

dcal_lp_eco2-mutants: dcal_lp_eco2-src
	$(HOLD_MUTANT_STEPS)

dcal_lp_eco2-mutants-test: dcal_lp_eco2-src
	$(HOLD_MUTANT_TEST_STEPS)

# Clock-gate and lane hold watches, bound into the bench for every run of
# the design file and the extra runs, and release 1.4's mutants of the clock
# gates' enables, which the watches must catch
.PHONY: dcal_lp_eco2-gate-watch dcal_lp_eco2-gate-mutants

HOLD_WATCH_DIR = $(HOLD_BUILD)/gate_watch
HOLD_RUNS = $(shell python3 -c "import json, tomllib; \
	runs = json.load(open('$(HOLD_DESIGN)'))['bench']['plusargs'] \
	+ [run for bench in tomllib.load(open('$(HOLD_SIGNOFF)', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run.replace(' ', ',') for run in runs))")

dcal_lp_eco2-gate-watch: dcal_lp_eco2-src $(SIM_CELLS) $(SRAM_MODELS) $(D21_WATCH)
	rm -rf $(HOLD_WATCH_DIR)
	@mkdir -p $(HOLD_WATCH_DIR)
	$(VERILATOR) $(HOLD_DR24_FLAGS) -Mdir $(HOLD_WATCH_DIR)/obj \
		$(SIM_CELLS) $(SRAM_MODELS) $(HOLD_RTL) $(HOLD_BENCH) $(D21_WATCH) > $(HOLD_WATCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(HOLD_WATCH_DIR)/build.log; exit 1; }
	test -n "$(HOLD_RUNS)"
	status=0; \
	for run in $(HOLD_RUNS); do \
		log=$(HOLD_WATCH_DIR)/$$(echo $$run | sed 's/^+test=//; s/,.*//').log; \
		$(HOLD_WATCH_DIR)/obj/bench $$(echo $$run | tr , ' ') > $$log 2>&1; \
		if [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log \
			&& [ $$(grep -c "^gate watch" $$log) -eq 6 ] && grep -q "^hold watch: .* 0 wrong, PASS$$" $$log; \
		then echo "pass $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done; \
	exit $$status
	grep "^gate watch\|^hold watch" $(HOLD_WATCH_DIR)/workload.log $(HOLD_WATCH_DIR)/reset_hold.log

# The enable mutants are built one at a time, so that SIM_THREADS bounds the
# threads
dcal_lp_eco2-gate-mutants: dcal_lp_eco2-src
	$(MAKE) --no-print-directory $(SIM_CELLS)
	python3 scripts/eco1_mutants.py --design $(HOLD_DESIGN) --source $(HOLD_SRC) --work $(HOLD_BUILD)/gate_mutants \
		--verilator "$(VERILATOR)" --models $(SIM_CELLS) $(SRAM_MODELS) $(D21_WATCH) --threads $(SIM_THREADS) --jobs 1 \
		--extra-from $(HOLD_SIGNOFF) --equivalent tests/cases/lp_mutants_equivalent.txt \
		--report $(HOLD_BUILD)/gate_mutants.txt $(LP_MUTANTS)

# The bench run reset_lane_clock on the released RTL and on the RTL of ECO 3 and of the derivative's first ECO
.PHONY: dcal_2to1_eco1-lane-clock dcal_lp_eco3-lane-clock

dcal_2to1_eco1-lane-clock: LANE_CLOCK_BUILD    = build/dcal_2to1_eco1
dcal_2to1_eco1-lane-clock: LANE_CLOCK_RELEASED = eco/dcal_2to1.json
dcal_2to1_eco1-lane-clock: LANE_CLOCK_DESIGN   = eco/dcal_2to1_eco1.json
dcal_2to1_eco1-lane-clock: LANE_CLOCK_SIGNOFF  = signoff/$(TOP)_2to1_eco1.toml

dcal_lp_eco3-lane-clock: LANE_CLOCK_BUILD    = build/dcal_lp_eco3
dcal_lp_eco3-lane-clock: LANE_CLOCK_RELEASED = eco/dcal_lp_eco2.json
dcal_lp_eco3-lane-clock: LANE_CLOCK_DESIGN   = eco/dcal_lp_eco3.json
dcal_lp_eco3-lane-clock: LANE_CLOCK_SIGNOFF  = signoff/$(TOP)_lp_eco3.toml

LANE_CLOCK_DIR      = $(LANE_CLOCK_BUILD)/lane_clock_bench
LANE_CLOCK_RTL      = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LANE_CLOCK_DESIGN)'))['files']))")
LANE_CLOCK_OLD_RTL  = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LANE_CLOCK_RELEASED)'))['files']))")
LANE_CLOCK_BENCH    = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LANE_CLOCK_DESIGN)'))['bench']['files']))")
LANE_CLOCK_RUN      = $(shell python3 -c "import tomllib; \
	runs = [run for bench in tomllib.load(open('$(LANE_CLOCK_SIGNOFF)', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=reset_lane_clock'))")
LANE_CLOCK_FLAGS    = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -o bench

LANE_CLOCK_ANY      = ^MISMATCH \[reset_lane_clock\] cycle -?[0-9]+ at [0-9.]+ ns: dac_ck\[[0-3]\] [01xz] while core_clk is
LANE_CLOCK_LINE     = ^MISMATCH \[reset_lane_clock\] cycle -?[0-9]+ at [0-9.]+ ns: dac_ck\[(1|3)\] 1 while core_clk is high \
after edge R\+0, R the first edge of a core reset of 1 cycle, LANE_EN 0101 before it, expected 0$$
LANE_CLOCK_SUMMARY  = lane clocks through [0-9]+ core resets with lanes held, at [0-9]+ rising and [0-9]+ falling core_clk \
edges: [0-9]+ dac_ck values,

# $(call LANE_CLOCK_BUILD_STEP,FOLDER,RTL)
define LANE_CLOCK_BUILD_STEP
	mkdir -p $(1)
	$(VERILATOR) $(LANE_CLOCK_FLAGS) -Mdir $(1)/obj $(SIM_CELLS) $(SRAM_MODELS) $(2) $(LANE_CLOCK_BENCH) \
		> $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# Both builds take the configuration's bench. On the released RTL the run must fail, and its first mismatch must be
# a held lane's dac_ck high while core_clk is high at the first edge of a one-cycle core reset with CTRL at 0x50,
# with no mismatch of another kind, so that a crash or another fault is not taken for the forwarding hold. On the
# configuration's RTL the run must pass with every dac_ck value as documented.
define LANE_CLOCK_STEPS
	test -n "$(LANE_CLOCK_RUN)"
	test -n "$(firstword $(LANE_CLOCK_RTL))" -a -n "$(firstword $(LANE_CLOCK_OLD_RTL))" \
		-a -n "$(firstword $(LANE_CLOCK_BENCH))"
	rm -rf $(LANE_CLOCK_DIR)
	$(call LANE_CLOCK_BUILD_STEP,$(LANE_CLOCK_DIR)/released,$(LANE_CLOCK_OLD_RTL))
	$(call LANE_CLOCK_BUILD_STEP,$(LANE_CLOCK_DIR)/patched,$(LANE_CLOCK_RTL))

	! $(LANE_CLOCK_DIR)/released/obj/bench $(LANE_CLOCK_RUN) > $(LANE_CLOCK_DIR)/released/run.log 2>&1
	grep -q "^BENCH FAIL" $(LANE_CLOCK_DIR)/released/run.log
	! grep -q "^BENCH PASS" $(LANE_CLOCK_DIR)/released/run.log
	grep -m 1 "^MISMATCH" $(LANE_CLOCK_DIR)/released/run.log | grep -Eq '$(LANE_CLOCK_LINE)'
	! grep "^MISMATCH" $(LANE_CLOCK_DIR)/released/run.log | grep -Ev '$(LANE_CLOCK_ANY)'
	grep "^MISMATCH\|^BENCH" $(LANE_CLOCK_DIR)/released/run.log
	grep -E "$(LANE_CLOCK_SUMMARY) [1-9][0-9]* differed" $(LANE_CLOCK_DIR)/released/run.log

	$(LANE_CLOCK_DIR)/patched/obj/bench $(LANE_CLOCK_RUN) > $(LANE_CLOCK_DIR)/patched/run.log 2>&1 \
		|| { tail -20 $(LANE_CLOCK_DIR)/patched/run.log; exit 1; }
	test "$$(grep "^BENCH" $(LANE_CLOCK_DIR)/patched/run.log | tail -1)" = "BENCH PASS"
	! grep -q "BENCH FAIL\|%Error\|^MISMATCH" $(LANE_CLOCK_DIR)/patched/run.log
	grep -E "$(LANE_CLOCK_SUMMARY) 0 differed" $(LANE_CLOCK_DIR)/patched/run.log
	@echo "$@: reset_lane_clock fails on the released RTL and passes on $(LANE_CLOCK_BUILD)/src/rtl"
endef

dcal_2to1_eco1-lane-clock: dcal_2to1_eco1-src $(SIM_CELLS) $(SRAM_MODELS)
	$(LANE_CLOCK_STEPS)

dcal_lp_eco3-lane-clock: dcal_lp_eco3-src $(SIM_CELLS) $(SRAM_MODELS)
	$(LANE_CLOCK_STEPS)

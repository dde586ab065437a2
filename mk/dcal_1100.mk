# Speed grade 1100: release 1.1's function laid out afresh at 1.1 GHz
#
# The grade builds from the patched copy of the sources that ECO 1 makes,
# with the released flow in a folder of its own. The one difference in the
# constraints is the functional period, which DCAL_CORE_PERIOD_PS carries to
# synthesis, layout, views and our reports.

.PHONY: dcal_1100 dcal_1100-synth dcal_1100-place dcal_1100-views dcal_1100-reports dcal_1100-equivalence \
	dcal_1100-equivalence-placed dcal_1100-early dcal_1100-bumps

GRADE_BUILD     = build/dcal_1100
GRADE_PERIOD_PS = 909
GRADE_PERIOD_NS = 0.909
GRADE_DESIGN    = eco/dcal_1100.json
GRADE_RTL       = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['files']))")

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) SIGNOFF_DIR=build/signoff/$(TOP)_1100 \
	DCAL_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) CONFIG=flow/config_1100.mk RTL="$(GRADE_RTL)" \
	SYNTH_SOURCES="$(GRADE_RTL)" POWER_SETTINGS=signoff/$(TOP)_1100_power.toml

dcal_1100: eco1-src
	$(GRADE_MAKE) final

dcal_1100-synth: eco1-src
	$(GRADE_MAKE) synth

dcal_1100-place: eco1-src
	$(GRADE_MAKE) place

dcal_1100-views: dcal_1100
	$(GRADE_MAKE) views

# Our own checks of the grade's layout
dcal_1100-reports: dcal_1100
	$(GRADE_MAKE) clock-report lane-paths vt-util scan-sim reset-sim units

# Routed and placed netlists against the patched RTL
dcal_1100-equivalence: dcal_1100
	$(call EQUIVALENCE_COMMAND,$(GRADE_BUILD)/final/$(TOP).v,$(GRADE_BUILD)/synth/stages,$(GRADE_BUILD)/equivalence) \
		$(GRADE_RTL)

dcal_1100-equivalence-placed: dcal_1100-place
	$(GRADE_MAKE) equivalence

# Early sign-off of the grade's constraints on its placed design
dcal_1100-early: dcal_1100-place
	signoff run signoff/$(TOP)_1100.toml --early $(GRADE_BUILD)/place/$(TOP).def

# make views builds the hand-off views of the grade beside those of 1.0 and 1.1
ifeq ($(BUILD),build/dcal)
views: dcal_1100-views
endif

# Bump feed points of the grade's grid, committed with their generator
dcal_1100-bumps: dcal_1100
	$(GRADE_MAKE) bumps

# The grade's LEF must carry release 1.0's size and pins, so that it drops
# into the same slot of the chip
.PHONY: dcal_1100-lef-pins dcal_1100-lef-pins-test

dcal_1100-lef-pins: dcal_1100-views
	python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(GRADE_BUILD)/views/$(TOP).lef \
		--report $(GRADE_BUILD)/views/lef_pins.txt

# The comparison must refuse a view in which one pin's shape has changed
dcal_1100-lef-pins-test: dcal_1100-views
	sed '0,/^        RECT  \([0-9.]*\) \([0-9.]*\) /s//        RECT  \1 1.000 /' $(GRADE_BUILD)/views/$(TOP).lef \
		> $(GRADE_BUILD)/views/moved_pin.lef
	! python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(GRADE_BUILD)/views/moved_pin.lef \
		--report $(GRADE_BUILD)/views/moved_pin.txt
	grep -q "^FAIL pin .* differs" $(GRADE_BUILD)/views/moved_pin.txt

# Figures of the grade's lanes for the east interface data sheet
.PHONY: dcal_1100-east-sheet
dcal_1100-east-sheet:
	$(GRADE_MAKE) east-sheet EAST_FIGURES=doc/east_figures_1100.rst

# The testbench at the grade's period. It must refuse an hclk phase that puts
# an hclk edge on a core_clk edge: at 0.909 ns core_clk rises first at
# 454.75 ps, a quarter ps past half its period. It must also refuse a period
# that is not a whole number of ps, because the run would not simulate it,
# and one below the range in which a frame holds the runs' transfers.
.PHONY: dcal_1100-bench-refuse

GRADE_BENCH_DIR   = $(GRADE_BUILD)/bench
GRADE_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GRADE_DESIGN)'))['bench']['files']))")

$(GRADE_BENCH_DIR)/obj/bench: build/dcal_eco1/src/patched $(SIM_CELLS) $(SRAM_MODELS)
	rm -rf $(GRADE_BENCH_DIR)/obj
	@mkdir -p $(GRADE_BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -Mdir $(GRADE_BENCH_DIR)/obj -o bench \
		$(SIM_CELLS) $(SRAM_MODELS) $(GRADE_RTL) $(GRADE_BENCH_FILES) > $(GRADE_BENCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(GRADE_BENCH_DIR)/build.log; exit 1; }

dcal_1100-bench-refuse: $(GRADE_BENCH_DIR)/obj/bench
	! $(GRADE_BENCH_DIR)/obj/bench +test=datapath +hclk_phase_ns=0.45475 +hclk_drift_ps=-4 \
		+period_ns=$(GRADE_PERIOD_NS) > $(GRADE_BENCH_DIR)/refuse_phase.log 2>&1
	grep -q "^BENCH FAIL: hclk phase 0.45475 ns with a drift of -4.0 ps is refused" $(GRADE_BENCH_DIR)/refuse_phase.log
	! $(GRADE_BENCH_DIR)/obj/bench +test=datapath +hclk_phase_ns=0.877 +hclk_drift_ps=-4 \
		+period_ns=0.9095 > $(GRADE_BENCH_DIR)/refuse_period.log 2>&1
	grep -q "^BENCH FAIL: a core_clk period of 0.9095 ns is refused" $(GRADE_BENCH_DIR)/refuse_period.log
	! $(GRADE_BENCH_DIR)/obj/bench +test=datapath +hclk_phase_ns=0.877 +hclk_drift_ps=-4 \
		+period_ns=0.545 > $(GRADE_BENCH_DIR)/refuse_short.log 2>&1
	grep -q "^BENCH FAIL: a core_clk period of 0.5450 ns is refused" $(GRADE_BENCH_DIR)/refuse_short.log
	@echo "dcal_1100-bench-refuse: the bench refuses an hclk edge on a core_clk edge, a fraction of a ps and a period below its range"

# The SAT runs of the extra bench, on the same patched sources, at ECO 1's
# period and at the grade's
.PHONY: dcal_1100-sat-runs

GRADE_SAT_RUNS = $(shell python3 -c "import tomllib; \
	print(' '.join(run.replace(' ', ',') for bench in tomllib.load(open('signoff/$(TOP)_1100.toml', 'rb'))['extra_bench'] \
	for run in bench['plusargs']))")

dcal_1100-sat-runs: $(GRADE_BENCH_DIR)/obj/bench
	test -n "$(GRADE_SAT_RUNS)"
	status=0; \
	for run in $(GRADE_SAT_RUNS); do \
		for period in 1.0 $(GRADE_PERIOD_NS); do \
			log=$(GRADE_BENCH_DIR)/$$(echo $$run | sed 's/^+test=//; s/,.*//')_$$period.log; \
			$(GRADE_BENCH_DIR)/obj/bench $$(echo $$run | tr , ' ') +period_ns=$$period > $$log 2>&1; \
			if [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; \
			then echo "pass $$run at $$period ns"; else echo "FAIL $$run at $$period ns, see $$log"; status=1; fi; \
		done; \
	done; \
	exit $$status

# Small picture of the grade's routed layout for the documents, committed
doc/pictures/$(TOP)_1100_routed.png: scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 $(call PICTURE,$(GRADE_BUILD)/final/$(TOP).def,$@)

# Low-power revision: release 1.1's function with clock gates on the register
# groups that hold between updates, laid out afresh at 1.0 GHz
#
# The revision's sources are the patched copy that ECO 1 makes, with the
# clock-gating patch applied on top in a folder of their own, so that the
# released builds stay as they are.

.PHONY: dcal_lp-src

LP_BUILD   = build/dcal_lp
LP_SRC     = $(LP_BUILD)/src
LP_PATCHES = $(wildcard eco/lp_rtl.patch eco/lp_bench.patch)
LP_DESIGN  = eco/dcal_lp.json
LP_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['files']))")

# Sources
dcal_lp-src: $(LP_SRC)/patched

$(LP_SRC)/patched: build/dcal_eco1/src/patched $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r build/dcal_eco1/src/rtl build/dcal_eco1/src/model build/dcal_eco1/src/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -s -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis and layout, with the released flow in a folder of the revision's
# own
.PHONY: dcal_lp dcal_lp-synth dcal_lp-place

LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) SIGNOFF_DIR=build/signoff/$(TOP)_lp \
	CONFIG=flow/config_lp.mk RTL="$(LP_RTL)" SYNTH_SOURCES="$(LP_RTL)" POWER_SETTINGS=signoff/$(TOP)_lp_power.toml

dcal_lp: dcal_lp-src
	$(LP_MAKE) final

dcal_lp-synth: dcal_lp-src
	$(LP_MAKE) synth

dcal_lp-place: dcal_lp-src
	$(LP_MAKE) place

# Proof of the gated RTL against release 1.1's RTL. The checker takes the
# gated side as a netlist, so the gated RTL's synthesis stands in for it:
# that netlist must equal release 1.1's RTL with every clock gate read as the
# load enable of its registers, and equal the gated RTL with the gates read
# as cells. The two together prove the gated RTL equal to release 1.1's.
.PHONY: dcal_lp-rtl-proof dcal_lp-rtl-proof-test

LP_PROOF = $(LP_BUILD)/rtl_proof

dcal_lp-rtl-proof: dcal_lp-synth
	$(call GATED_EQUIVALENCE_COMMAND,$(LP_BUILD)/synth/$(TOP).v,$(LP_BUILD)/synth/stages,$(LP_PROOF)/gated) \
		$(ECO1_RTL)
	$(call EQUIVALENCE_COMMAND,$(LP_BUILD)/synth/$(TOP).v,$(LP_BUILD)/synth/stages,$(LP_PROOF)/netlist) \
		$(LP_RTL)

# The proof must fail on a gate whose enable misses one load: the
# shadow set's gate without the reset, which loads the default set
LP_BAD = $(LP_PROOF)/bad

dcal_lp-rtl-proof-test: dcal_lp-src
	rm -rf $(LP_BAD)
	mkdir -p $(LP_BAD)/synth
	cp -r $(LP_SRC)/rtl $(LP_BAD)/
	patch -s -d $(LP_BAD) -p1 --no-backup-if-mismatch < tests/cases/lp_gate_misses_reset.patch
	$(call SYNTH_COMMAND,$(LP_BAD)/synth) $(patsubst $(LP_SRC)/%,$(LP_BAD)/%,$(LP_RTL)) > $(LP_BAD)/synth.log 2>&1 \
		|| { tail -20 $(LP_BAD)/synth.log; exit 1; }
	status=0; \
	$(call GATED_EQUIVALENCE_COMMAND,$(LP_BAD)/synth/$(TOP).v,$(LP_BAD)/synth/stages,$(LP_BAD)/proof) \
		$(ECO1_RTL) > $(LP_BAD)/proof.log 2>&1 || status=$$?; \
	test $$status -eq 1
	@echo "dcal_lp-rtl-proof-test: the proof fails on a gate whose enable misses the reset"

# Our own checks of the revision's layout, its views and its bump feed points
.PHONY: dcal_lp-reports dcal_lp-views dcal_lp-bumps dcal_lp-equivalence dcal_lp-early

dcal_lp-reports: dcal_lp
	$(LP_MAKE) clock-report lane-paths vt-util scan-sim units
	$(MAKE) --no-print-directory dcal_lp-reset dcal_lp-power

# Power by unit and kind of the revision's layout beside release 1.1's, each
# from its configuration's sign-off run
.PHONY: dcal_lp-power

dcal_lp-power: dcal_lp
	$(MAKE) --no-print-directory BUILD=build/dcal_eco1 SIGNOFF_DIR=build/signoff/$(TOP)_eco1 \
		POWER_LIMITS=signoff/$(TOP)_eco1.limits.toml -o build/dcal_eco1/final/$(TOP).gds power-kinds
	$(LP_MAKE) POWER_LIMITS=signoff/$(TOP)_lp.limits.toml -o $(LP_BUILD)/final/$(TOP).gds power-kinds

dcal_lp-views: dcal_lp
	$(LP_MAKE) views

dcal_lp-bumps: dcal_lp
	$(LP_MAKE) bumps

# The revision's LEF must carry release 1.0's size and pins, and the
# comparison must refuse a view in which one pin's shape has changed
.PHONY: dcal_lp-lef-pins dcal_lp-lef-pins-test dcal_lp-east-sheet

dcal_lp-lef-pins: dcal_lp-views
	python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(LP_BUILD)/views/$(TOP).lef --report $(LP_BUILD)/views/lef_pins.txt

dcal_lp-lef-pins-test: dcal_lp-views
	sed '0,/^        RECT  \([0-9.]*\) \([0-9.]*\) /s//        RECT  \1 1.000 /' $(LP_BUILD)/views/$(TOP).lef \
		> $(LP_BUILD)/views/moved_pin.lef
	! python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(LP_BUILD)/views/moved_pin.lef \
		--report $(LP_BUILD)/views/moved_pin.txt
	grep -q "^FAIL pin .* differs" $(LP_BUILD)/views/moved_pin.txt

# Figures of the revision's lanes for the east interface data sheet
dcal_lp-east-sheet:
	$(LP_MAKE) east-sheet EAST_FIGURES=doc/east_figures_lp.rst

# make views builds the hand-off views of the revision beside the released ones
ifeq ($(BUILD),build/dcal)
views: dcal_lp-views
endif

# Routed netlist against the gated RTL
dcal_lp-equivalence: dcal_lp
	$(call EQUIVALENCE_COMMAND,$(LP_BUILD)/final/$(TOP).v,$(LP_BUILD)/synth/stages,$(LP_BUILD)/equivalence) $(LP_RTL)

# Early sign-off of the revision's constraints and taps on its placed design
dcal_lp-early: dcal_lp-place
	signoff run signoff/$(TOP)_lp.toml --early $(LP_BUILD)/place/$(TOP).def

# Four-state reset simulation of the gated RTL, with every clock gate's
# enable checked beside the outputs
.PHONY: dcal_lp-reset dcal_lp-reset-test

LP_RESET_CHECKS = tests/reset/dcal_gate_enables.sv

dcal_lp-reset: dcal_lp-src
	$(LP_MAKE) reset-sim RESET_CHECKS=$(LP_RESET_CHECKS)
	grep "^gate enable" $(LP_BUILD)/reset/reset.log
	test $$(grep -c "^gate enable .* 0 unknown, PASS$$" $(LP_BUILD)/reset/reset.log) -eq 10

# The check must fail where the LMS engine's gates lack the reset, so that
# their enables are built from registers that nothing has set
LP_RESET_BAD = $(LP_BUILD)/reset_bad

dcal_lp-reset-test: dcal_lp-src
	rm -rf $(LP_RESET_BAD)
	mkdir -p $(LP_RESET_BAD)
	cp -r $(LP_SRC)/rtl $(LP_RESET_BAD)/
	patch -s -d $(LP_RESET_BAD) -p1 --no-backup-if-mismatch < tests/cases/lp_enable_unreset.patch
	! $(MAKE) --no-print-directory BUILD=$(LP_RESET_BAD) RTL="$(patsubst $(LP_SRC)/%,$(LP_RESET_BAD)/%,$(LP_RTL))" \
		RESET_CHECKS=$(LP_RESET_CHECKS) reset-sim > $(LP_RESET_BAD)/make.log 2>&1
	grep -q "^gate enable .*u_lms.u_product_gate.* FAIL$$" $(LP_RESET_BAD)/reset/reset.log
	grep -q "^gate enable .*u_lms.u_sum_gate.* FAIL$$" $(LP_RESET_BAD)/reset/reset.log
	@echo "dcal_lp-reset-test: the check fails on gate enables that no reset sets"

# The clock-gate watch: the revision's bench with tests/lp/dcal_gate_watch.sv
# bound into the units, every run of the design file and the SAT runs. The
# sign-off bench may not reach inside the design, so the watch runs here.
.PHONY: dcal_lp-gate-watch dcal_lp-mutants

LP_WATCH     = tests/lp/dcal_gate_watch.sv
LP_WATCH_DIR = $(LP_BUILD)/gate_watch
LP_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['bench']['files']))")
LP_RUNS = $(shell python3 -c "import json, tomllib; \
	runs = json.load(open('$(LP_DESIGN)'))['bench']['plusargs'] \
	+ [run for bench in tomllib.load(open('signoff/$(TOP)_lp.toml', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run.replace(' ', ',') for run in runs))")

dcal_lp-gate-watch: dcal_lp-src $(SIM_CELLS) $(SRAM_MODELS) $(LP_WATCH)
	rm -rf $(LP_WATCH_DIR)
	@mkdir -p $(LP_WATCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -Mdir $(LP_WATCH_DIR)/obj -o bench \
		$(SIM_CELLS) $(SRAM_MODELS) $(LP_RTL) $(LP_BENCH_FILES) $(LP_WATCH) > $(LP_WATCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(LP_WATCH_DIR)/build.log; exit 1; }
	test -n "$(LP_RUNS)"
	status=0; \
	for run in $(LP_RUNS); do \
		log=$(LP_WATCH_DIR)/$$(echo $$run | sed 's/^+test=//; s/,.*//').log; \
		$(LP_WATCH_DIR)/obj/bench $$(echo $$run | tr , ' ') > $$log 2>&1; \
		if [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log \
			&& [ $$(grep -c "^gate watch" $$log) -eq 6 ]; \
		then echo "pass $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done; \
	exit $$status
	grep "^gate watch" $(LP_WATCH_DIR)/workload.log

# Mutants of the clock gates' enables, each of which the bench with the
# watch must catch, since most change only when a clock runs and leave every
# port as it was
LP_MUTANTS = $(sort $(wildcard tests/cases/lp_mutants/*.patch))

dcal_lp-mutants: dcal_lp-src
	$(MAKE) --no-print-directory $(SIM_CELLS)
	python3 scripts/eco1_mutants.py --design $(LP_DESIGN) --source $(LP_SRC) --work $(LP_BUILD)/mutants \
		--verilator "$(VERILATOR)" --models $(SIM_CELLS) $(SRAM_MODELS) $(LP_WATCH) --threads $(SIM_THREADS) \
		--extra-from signoff/$(TOP)_lp.toml --equivalent tests/cases/lp_mutants_equivalent.txt \
		--report $(LP_BUILD)/mutants.txt $(LP_MUTANTS)

# Small picture of the revision's routed layout for the documents, committed
doc/pictures/$(TOP)_lp_routed.png: scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 $(call PICTURE,$(LP_BUILD)/final/$(TOP).def,$@)

# The DRC deck on further samples of the revision's layout, one sign-off run
# for each seed in a folder of its own, and the windows that the samples
# took in, with the whole sign-off's own sample first
.PHONY: dcal_lp-drc-samples dcal_lp-drc-windows

LP_DRC_SEEDS ?= 2 3 4
LP_DRC_DIR    = build/signoff/$(TOP)_lp_drc

dcal_lp-drc-samples: dcal_lp
	for seed in $(LP_DRC_SEEDS); do \
		signoff run signoff/$(TOP)_lp.toml --only drc --seed $$seed -j $(NUM_CORES) --out $(LP_DRC_DIR)/$$seed \
			> $(LP_DRC_DIR).$$seed.log 2>&1 || { tail -5 $(LP_DRC_DIR).$$seed.log; exit 1; }; \
	done

dcal_lp-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --report $(LP_BUILD)/drc_windows.txt $(wildcard build/signoff/$(TOP)_lp/drc) \
		$(sort $(wildcard $(LP_DRC_DIR)/*/drc))

# Power and static IR drop in a window of one LMS sweep of the workload
# (the first pass reads the capture from 11,297.5 to 11,809.5 ns), when the
# gated LMS groups run every cycle, for the revision and for release 1.1.
# Each configuration is copied with the window in place of the workload's,
# into the build, and only the power and IR checks run on the copy.
.PHONY: dcal_lp-pass-ir

LP_PASS_WINDOW = 11300 11800

# $(call PASS_CONFIG,NAME,POWER_FILE)
PASS_CONFIG = mkdir -p build/pass && \
	sed -e 's/^from_ns = .*/from_ns = $(word 1,$(LP_PASS_WINDOW))/' -e 's/^to_ns = .*/to_ns = $(word 2,$(LP_PASS_WINDOW))/' \
		$(2) > build/pass/$(1)_power.toml && \
	grep -q "^from_ns = $(word 1,$(LP_PASS_WINDOW))$$" build/pass/$(1)_power.toml && \
	sed 's|"$(2)"|"build/pass/$(1)_power.toml"|' signoff/$(1).toml > build/pass/$(1).toml && \
	grep -q '"build/pass/$(1)_power.toml"' build/pass/$(1).toml && \
	signoff run build/pass/$(1).toml --only power,ir -j $(NUM_CORES) --out build/signoff/$(1)_pass > build/pass/$(1).log 2>&1; \
	tail -n 2 build/pass/$(1).log | head -n 1

dcal_lp-pass-ir: dcal_lp
	$(call PASS_CONFIG,$(TOP)_eco1,signoff/$(TOP)_power.toml)
	$(call PASS_CONFIG,$(TOP)_lp,signoff/$(TOP)_lp_power.toml)
	python3 -c "import json; \
		[print(name, *(f'{key} {json.load(open(f\"build/signoff/{name}_pass/report.json\"))[\"figures\"][key]:.3f}' \
		for key in ('power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw', 'ir_drop_pct'))) \
		for name in ('$(TOP)_eco1', '$(TOP)_lp')]"

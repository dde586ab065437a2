# 2:1 derivative: the low-power revision's function with the core reset's
# lane hold, laid out afresh in an outline of 207.36 x 103.68 um
#
# The derivative's sources are the low-power revision's patched copy, with
# the derivative's own RTL and bench patches applied on top in a folder of
# their own, so that the released builds stay as they are.

.PHONY: dcal_2to1-src

D21_BUILD   = build/dcal_2to1
D21_SRC     = $(D21_BUILD)/src
D21_PATCHES = $(wildcard eco/2to1_rtl.patch eco/2to1_bench.patch)
D21_DESIGN  = eco/dcal_2to1.json
D21_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(D21_DESIGN)'))['files']))")

# Sources
dcal_2to1-src: $(D21_SRC)/patched

$(D21_SRC)/patched: build/dcal_lp/src/patched $(D21_PATCHES)
	rm -rf $(D21_SRC)
	mkdir -p $(D21_SRC)
	cp -r build/dcal_lp/src/rtl build/dcal_lp/src/model build/dcal_lp/src/tb $(D21_SRC)/
	for patch in $(D21_PATCHES); do \
		patch -s -d $(D21_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis and layout, with the released flow in a folder of the
# derivative's own and the derivative's outline, macro rows and pins
.PHONY: dcal_2to1 dcal_2to1-synth dcal_2to1-floorplan dcal_2to1-place

D21_MAKE = $(MAKE) --no-print-directory BUILD=$(D21_BUILD) SIGNOFF_DIR=build/signoff/$(TOP)_2to1 \
	CONFIG=flow/config_2to1.mk RTL="$(D21_RTL)" SYNTH_SOURCES="$(D21_RTL)" \
	POWER_SETTINGS=signoff/$(TOP)_2to1_power.toml OUTLINE_SCRIPT=flow/outline_2to1.tcl \
	FLOORPLAN_SCRIPTS="flow/outline_2to1.tcl flow/floorplan_2to1.tcl flow/pins_2to1.tcl"

dcal_2to1: dcal_2to1-src
	$(D21_MAKE) final

dcal_2to1-synth: dcal_2to1-src
	$(D21_MAKE) synth

dcal_2to1-floorplan: dcal_2to1-src
	$(D21_MAKE) floorplan

dcal_2to1-place: dcal_2to1-src
	$(D21_MAKE) place

# The floorplan check under the derivative's settings must refuse release
# 1.4's placement, whose outline, rows and observation pins are the 3:2 ones
.PHONY: dcal_2to1-checks-test

dcal_2to1-checks-test: dcal_2to1-place dcal_lp-place
	! python3 scripts/check_floorplan.py --def $(LP_BUILD)/place/$(TOP).def --config flow/config_2to1.mk \
		--report $(D21_BUILD)/place/released_floorplan_check.txt
	grep -q "^FAIL die .* is 2:1" $(D21_BUILD)/place/released_floorplan_check.txt
	grep -q "^FAIL table row starts" $(D21_BUILD)/place/released_floorplan_check.txt
	grep -q "^FAIL observation pins end" $(D21_BUILD)/place/released_floorplan_check.txt
	@echo "dcal_2to1-checks-test: the check refuses the 3:2 floorplan under the derivative's settings"

# Our own checks of the derivative's layout, its views and its bump feed
# points
.PHONY: dcal_2to1-reports dcal_2to1-views dcal_2to1-bumps dcal_2to1-equivalence dcal_2to1-early dcal_2to1-power

dcal_2to1-reports: dcal_2to1
	$(D21_MAKE) clock-report lane-paths vt-util scan-sim units
	$(MAKE) --no-print-directory dcal_2to1-reset dcal_2to1-power

# Power by unit and kind of the derivative's layout beside release 1.4's,
# each from its configuration's sign-off run
dcal_2to1-power: dcal_2to1
	$(LP_MAKE) POWER_LIMITS=signoff/$(TOP)_lp.limits.toml -o $(LP_BUILD)/final/$(TOP).gds power-kinds
	$(D21_MAKE) POWER_LIMITS=signoff/$(TOP)_2to1.limits.toml -o $(D21_BUILD)/final/$(TOP).gds power-kinds

dcal_2to1-views: dcal_2to1
	$(D21_MAKE) views

dcal_2to1-bumps: dcal_2to1
	$(D21_MAKE) bumps

dcal_2to1-equivalence: dcal_2to1
	$(call EQUIVALENCE_COMMAND,$(D21_BUILD)/final/$(TOP).v,$(D21_BUILD)/synth/stages,$(D21_BUILD)/equivalence) $(D21_RTL)

dcal_2to1-early: dcal_2to1-place
	signoff run signoff/$(TOP)_2to1.toml --early $(D21_BUILD)/place/$(TOP).def

# The derivative's LEF keeps release 1.0's 337 pins, with their directions,
# uses and layers, in the new size; the comparison must refuse a view that
# lost a pin
.PHONY: dcal_2to1-lef-pins dcal_2to1-lef-pins-test

D21_LEF_SIZE = 207.36 103.68

dcal_2to1-lef-pins: dcal_2to1-views
	python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(D21_BUILD)/views/$(TOP).lef --names-only --size $(D21_LEF_SIZE) \
		--report $(D21_BUILD)/views/lef_pins.txt

dcal_2to1-lef-pins-test: dcal_2to1-views
	awk '/^  PIN scan_out\[15\]/ {skip = 1} !skip {print} /^  END scan_out\[15\]/ {skip = 0}' \
		$(D21_BUILD)/views/$(TOP).lef > $(D21_BUILD)/views/lost_pin.lef
	! python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(D21_BUILD)/views/lost_pin.lef --names-only --size $(D21_LEF_SIZE) \
		--report $(D21_BUILD)/views/lost_pin.txt
	grep -q "^FAIL pin scan_out\[15\] is missing" $(D21_BUILD)/views/lost_pin.txt

# Documents generated from the derivative's layout
.PHONY: dcal_2to1-east-sheet dcal_2to1-pin-map

dcal_2to1-east-sheet:
	$(D21_MAKE) east-sheet EAST_FIGURES=doc/east_figures_2to1.rst

dcal_2to1-pin-map: dcal_2to1
	python3 scripts/pin_map.py --def $(D21_BUILD)/final/$(TOP).def --run $(DOC_RUN) --out doc/pins_2to1.rst

# make views builds the derivative's hand-off views beside the released ones
ifeq ($(BUILD),build/dcal)
views: dcal_2to1-views
endif

# Small picture of the derivative's routed layout for the documents, committed
doc/pictures/$(TOP)_2to1_routed.png: scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 $(call PICTURE,$(D21_BUILD)/final/$(TOP).def,$@)

# The DRC deck on further samples of the derivative's layout, one sign-off
# run for each seed in a folder of its own, and the windows that the
# samples took in, with the whole sign-off's own sample first
.PHONY: dcal_2to1-drc-samples dcal_2to1-drc-windows

D21_DRC_SEEDS ?= 2 3 4
D21_DRC_DIR    = build/signoff/$(TOP)_2to1_drc

dcal_2to1-drc-samples: dcal_2to1
	for seed in $(D21_DRC_SEEDS); do \
		signoff run signoff/$(TOP)_2to1.toml --only drc --seed $$seed -j $(NUM_CORES) --out $(D21_DRC_DIR)/$$seed \
			> $(D21_DRC_DIR).$$seed.log 2>&1 || { tail -5 $(D21_DRC_DIR).$$seed.log; exit 1; }; \
	done

# The sign-off cuts this die into 231 windows, 21 along the long axis and 11
# across
dcal_2to1-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --columns 21 --rows 11 --report $(D21_BUILD)/drc_windows.txt $(wildcard build/signoff/$(TOP)_2to1/drc) \
		$(sort $(wildcard $(D21_DRC_DIR)/*/drc))

# Worst slack by class of endpoint at SS and FF, the derivative's sign-off
# run beside release 1.4's, and where the LMS product gate's enable logic
# stands against its gate in each layout
.PHONY: dcal_2to1-slack-classes dcal_2to1-gate-cone

dcal_2to1-slack-classes:
	python3 scripts/slack_classes.py build/signoff/$(TOP)_lp --report $(LP_BUILD)/slack_classes.txt
	python3 scripts/slack_classes.py build/signoff/$(TOP)_2to1 --report $(D21_BUILD)/slack_classes.txt

D21_GATE = u_lms.u_product_gate.u_icg

dcal_2to1-gate-cone:
	$(LP_MAKE) -o $(LP_BUILD)/final/$(TOP).gds GATE_CONE=$(D21_GATE) gate-cone
	$(D21_MAKE) -o $(D21_BUILD)/final/$(TOP).gds GATE_CONE=$(D21_GATE) gate-cone

.PHONY: gate-cone

gate-cone: $(FINAL)/$(TOP).gds
	$(call ORFS_RUN,scripts/gate_cone.tcl,7_gate_cone) DCAL_GATE=$(GATE_CONE) \
		DCAL_CONE_REPORT=$(abspath $(BUILD)/gate_cone.txt) > /dev/null
	cat $(BUILD)/gate_cone.txt

# The clock-gate watch of release 1.4 and the lane hold watch, bound into the
# derivative's bench: every run of the design file and the extra runs. The
# sign-off bench may not reach inside the design, so the watches run here.
.PHONY: dcal_2to1-gate-watch dcal_2to1-gate-mutants

D21_WATCH       = $(LP_WATCH) tests/d21/dcal_hold_watch.sv
D21_WATCH_DIR   = $(D21_BUILD)/gate_watch
D21_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(D21_DESIGN)'))['bench']['files']))")
D21_RUNS = $(shell python3 -c "import json, tomllib; \
	runs = json.load(open('$(D21_DESIGN)'))['bench']['plusargs'] \
	+ [run for bench in tomllib.load(open('signoff/$(TOP)_2to1.toml', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run.replace(' ', ',') for run in runs))")

dcal_2to1-gate-watch: dcal_2to1-src $(SIM_CELLS) $(SRAM_MODELS) $(D21_WATCH)
	rm -rf $(D21_WATCH_DIR)
	@mkdir -p $(D21_WATCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -Mdir $(D21_WATCH_DIR)/obj -o bench \
		$(SIM_CELLS) $(SRAM_MODELS) $(D21_RTL) $(D21_BENCH_FILES) $(D21_WATCH) > $(D21_WATCH_DIR)/build.log 2>&1 \
		|| { tail -20 $(D21_WATCH_DIR)/build.log; exit 1; }
	test -n "$(D21_RUNS)"
	status=0; \
	for run in $(D21_RUNS); do \
		log=$(D21_WATCH_DIR)/$$(echo $$run | sed 's/^+test=//; s/,.*//').log; \
		$(D21_WATCH_DIR)/obj/bench $$(echo $$run | tr , ' ') > $$log 2>&1; \
		if [ "$$(grep "^BENCH" $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log \
			&& [ $$(grep -c "^gate watch" $$log) -eq 6 ] && grep -q "^hold watch: .* 0 wrong, PASS$$" $$log; \
		then echo "pass $$run"; else echo "FAIL $$run, see $$log"; status=1; fi; \
	done; \
	exit $$status
	grep "^gate watch\|^hold watch" $(D21_WATCH_DIR)/workload.log $(D21_WATCH_DIR)/reset_hold.log

# Release 1.4's mutants of the clock gates' enables on the derivative's
# sources, each of which the bench with the watches must catch
dcal_2to1-gate-mutants: dcal_2to1-src
	$(MAKE) --no-print-directory $(SIM_CELLS)
	python3 scripts/eco1_mutants.py --design $(D21_DESIGN) --source $(D21_SRC) --work $(D21_BUILD)/gate_mutants \
		--verilator "$(VERILATOR)" --models $(SIM_CELLS) $(SRAM_MODELS) $(D21_WATCH) --threads $(SIM_THREADS) \
		--extra-from signoff/$(TOP)_2to1.toml --equivalent tests/cases/lp_mutants_equivalent.txt \
		--report $(D21_BUILD)/gate_mutants.txt $(LP_MUTANTS)

# Where the pipeline stages stand along the long axis, the derivative beside
# release 1.4
.PHONY: dcal_2to1-stage-spans

dcal_2to1-stage-spans:
	python3 scripts/stage_spans.py --def $(LP_BUILD)/final/$(TOP).def --report $(LP_BUILD)/stage_spans.txt
	python3 scripts/stage_spans.py --def $(D21_BUILD)/final/$(TOP).def --report $(D21_BUILD)/stage_spans.txt

# Sample input paths of release 1.4 and the derivative: the pins' loads in
# the hand-off timing models, the routed wire, delays and slacks from the
# west pins to the input registers, and the slacks of the paths behind the
# registers. The routed databases and views are read from the builds or
# from the folders that D21_INPUTS_FROM and LP_INPUTS_FROM name.
.PHONY: dcal_2to1-input-paths dcal_2to1-input-paths-test input-paths-measure

D21_INPUTS_FROM ?= $(D21_BUILD)
LP_INPUTS_FROM  ?= $(LP_BUILD)
D21_INPUTS_DIR   = $(D21_BUILD)/input_paths

dcal_2to1-input-paths:
	rm -rf $(D21_INPUTS_DIR) $(D21_BUILD)/input_paths.txt
	@mkdir -p $(D21_INPUTS_DIR)
	status=0; \
	for corner in SS FF; do \
		$(LP_MAKE) INPUTS_FROM=$(LP_INPUTS_FROM) INPUTS_CORNER=$$corner \
			INPUTS_FILE=$(D21_INPUTS_DIR)/lp_$$corner.txt input-paths-measure || status=1; \
		$(D21_MAKE) INPUTS_FROM=$(D21_INPUTS_FROM) INPUTS_CORNER=$$corner \
			INPUTS_FILE=$(D21_INPUTS_DIR)/2to1_$$corner.txt input-paths-measure || status=1; \
	done; \
	DCAL_INPUT_STEP=compare DCAL_INPUT_CONFIGS="1.4 $(D21_INPUTS_DIR)/lp 1.5 $(D21_INPUTS_DIR)/2to1" \
		DCAL_INPUT_REPORT=$(D21_BUILD)/input_paths.txt tclsh scripts/input_paths.tcl > /dev/null || status=1; \
	tail -n 1 $(D21_BUILD)/input_paths.txt; \
	exit $$status

# Sample nets without parasitics must stop the measurement
dcal_2to1-input-paths-test:
	@mkdir -p $(D21_BUILD)
	rm -f $(D21_BUILD)/input_paths_bare.txt
	! $(D21_MAKE) INPUTS_FROM=$(D21_INPUTS_FROM) INPUTS_CORNER=SS INPUTS_SPEF=$(abspath tests/cases/clock_bare.spef) \
		INPUTS_FILE=$(D21_BUILD)/input_paths_bare.txt input-paths-measure
	grep -q "^FAIL SS: cannot trace the sample paths: .* has no parasitics" $(D21_BUILD)/input_paths_bare.txt

# One configuration at one corner, SS with the WC views and FF with the BC
INPUTS_VIEW  = $(if $(filter SS,$(INPUTS_CORNER)),wc,bc)
INPUTS_SPEF ?= $(INPUTS_FROM)/views/$(TOP)_$(INPUTS_VIEW).spef

input-paths-measure:
	$(call ORFS_RUN,scripts/input_paths.tcl,7_input_paths_$(INPUTS_CORNER)) DCAL_INPUT_STEP=measure \
		DCAL_INPUT_CORNER=$(INPUTS_CORNER) \
		DCAL_INPUT_ODB=$(abspath $(INPUTS_FROM)/final/$(TOP).odb) \
		DCAL_INPUT_SPEF=$(abspath $(INPUTS_SPEF)) \
		DCAL_INPUT_LIBERTY=$(abspath $(INPUTS_FROM)/views/$(TOP)_func_$(INPUTS_VIEW).lib) \
		DCAL_INPUT_FILE=$(abspath $(INPUTS_FILE)) > /dev/null

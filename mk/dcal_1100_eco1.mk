# The 1100 grade's ECO (dcal_1100_eco1, on release 1.2's routed database):
# the lane hold and the forwarding hold through a core reset, in one edit.
#
# The RTL is release 1.2's with the lane hold patch and the forwarding hold
# patch, and the bench is the grade's with both bench patches, made in a
# folder of the ECO's own. The edit follows ECO 2's steps with ECO 3's gate
# edits added: patch points, the edited netlist proved against the patched
# RTL's synthesis, the edit of the routed database with every lane net held,
# the release's repair confined to the ECO's cells and nets, and the final
# stages.

GE_BUILD   = build/dcal_1100_eco1
GE_SRC     = $(GE_BUILD)/src
GE_SYNTH   = $(GE_BUILD)/synth
GE_EDIT    = $(GE_BUILD)/edit
GE_FINAL   = $(GE_BUILD)/final
GE_RESULTS = $(GE_BUILD)/orfs/results/asap7/$(TOP)/base
GE_LOGS    = $(GE_BUILD)/orfs/logs/asap7/$(TOP)/base
GE_DESIGN  = eco/dcal_1100_eco1.json
GE_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GE_DESIGN)'))['files']))")
GE_BENCH   = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GE_DESIGN)'))['bench']['files']))")
GE_PATCHES = eco/2to1_rtl.patch eco/2to1_bench.patch eco/fwd_hold_rtl.patch eco/fwd_hold_bench.patch
GE_START   = $(GRADE_BUILD)/final/$(TOP)
GE_START_RESULTS = $(GRADE_BUILD)/orfs/results/asap7/$(TOP)/base

.PHONY: dcal_1100_eco1 dcal_1100_eco1-src dcal_1100_eco1-synth dcal_1100_eco1-points dcal_1100_eco1-edit-proof \
	dcal_1100_eco1-edit-proof-test dcal_1100_eco1-equivalence

# Sources: release 1.2's patched copy with both lane patches on top
dcal_1100_eco1-src: $(GE_SRC)/patched

$(GE_SRC)/patched: build/dcal_eco1/src/patched $(GE_PATCHES)
	rm -rf $(GE_SRC)
	mkdir -p $(GE_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(GE_SRC)/
	for patch in $(GE_PATCHES); do \
		patch -s -d $(GE_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

GE_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/config_1100.mk) WORK_HOME=$(abspath $(GE_BUILD)/orfs) \
	DCAL_NETLIST=$(abspath $(GE_SYNTH)/$(TOP).v) DCAL_PLACED=$(abspath $(GE_BUILD)/place) \
	DCAL_FINAL=$(abspath $(GE_FINAL)) DCAL_VIEWS=$(abspath $(GE_BUILD)/views) DCAL_CORE_PERIOD_PS=$(GRADE_PERIOD_PS)
GE_RUN = $(GE_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
GE_MAKE = $(MAKE) --no-print-directory BUILD=$(GE_BUILD) SIGNOFF_DIR=build/signoff/$(TOP)_1100_eco1 \
	DCAL_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) CONFIG=flow/config_1100.mk RTL="$(GE_RTL)" SYNTH_SOURCES="$(GE_RTL)" \
	POWER_SETTINGS=signoff/$(TOP)_1100_power.toml -o $(GE_FINAL)/$(TOP).gds

# Release 1.2's routed database, made by the grade's own flow when the ECO
# asks for it first
ifneq ($(BUILD),$(GRADE_BUILD))
$(GE_START).gds: | eco1-src
	$(GRADE_MAKE) final
endif

# A make that runs the released flow's targets in the ECO's folder has the
# flow's own rules for that folder's files
ifneq ($(BUILD),$(GE_BUILD))

dcal_1100_eco1: $(GE_FINAL)/$(TOP).gds

# Synthesis of the patched RTL at the grade's period, the reference of the
# ECO's netlist
dcal_1100_eco1-synth: $(GE_SYNTH)/$(TOP).v

$(eval $(call stamp,dcal_1100_eco1_synth,eco/rtl.patch $(GE_PATCHES) $(RTL) $(GE_DESIGN) $(SDC) $(SYNTH_SCRIPTS),$(GE_SRC)/patched,$(call SYNTH_COMMAND,DIR) $(GRADE_PERIOD_PS)))

$(GE_SYNTH)/$(TOP).v: $(STAMPS)/dcal_1100_eco1_synth.sha
	@mkdir -p $(GE_SYNTH)
	DCAL_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(call SYNTH_COMMAND,$(GE_SYNTH)) $(GE_RTL) > $(GE_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(GE_SYNTH)/synth.log; exit 1; }

# Patch points in release 1.2's routed netlist
dcal_1100_eco1-points: $(GE_EDIT)/points.tcl

$(eval $(call stamp,dcal_1100_eco1_points,$(GE_START).v $(GE_START).def scripts/lane_mends_points.py scripts/fwd_hold_points.py scripts/eco2_points.py scripts/eco1_points.py scripts/scan_chains.py,$(GE_START).gds))

$(GE_EDIT)/points.tcl: $(STAMPS)/dcal_1100_eco1_points.sha
	@mkdir -p $(@D)
	python3 scripts/lane_mends_points.py --netlist $(GE_START).v --def $(GE_START).def \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@.new --lane-nets $(GE_EDIT)/lane_nets.txt \
		> $(GE_EDIT)/points.txt
	grep -v "^gate " $(GE_EDIT)/points.txt
	mv $@.new $@

# The edited netlist, before anything is placed, and its proof against the
# patched RTL. The four forwarding hold registers keep their names in the
# layout, and the checker is told the names that the patched RTL's synthesis
# gives them.
$(eval $(call stamp,dcal_1100_eco1_edit,$(GE_START).odb $(GE_EDIT)/points.tcl flow/lane_mends_edit.tcl flow/eco2_netlist.tcl flow/fwd_hold_netlist.tcl,$(GE_EDIT)/points.tcl))

$(GE_EDIT)/$(TOP).v: $(STAMPS)/dcal_1100_eco1_edit.sha
	rm -f $@
	mkdir -p $(GE_RESULTS)
	$(call GE_RUN,flow/lane_mends_edit.tcl,5_3_lane_mends_edit) DCAL_ECO_START=$(abspath $(GE_START).odb) \
		DCAL_ECO_POINTS=$(abspath $(GE_EDIT)/points.tcl) DCAL_ECO_NETLIST=$(abspath $@) > /dev/null \
		|| { tail -30 $(GE_LOGS)/5_3_lane_mends_edit.log; exit 1; }
	grep "^ECO2: \|^ECO: " $(GE_LOGS)/5_3_lane_mends_edit.log
	test -f $@

$(eval $(call stamp,dcal_1100_eco1_edit_proof,$(GE_EDIT)/$(TOP).v $(GE_SYNTH)/$(TOP).v tools/eqcheck.tcl scripts/register_names.py,$(GE_EDIT)/$(TOP).v $(GE_SYNTH)/$(TOP).v))

$(GE_EDIT)/proved: $(STAMPS)/dcal_1100_eco1_edit_proof.sha
	rm -f $@
	python3 scripts/register_names.py --netlist $(GE_EDIT)/$(TOP).v --reference $(GE_SYNTH)/$(TOP).v --expect 4 \
		--out $(GE_EDIT)/names.txt
	DCAL_EQUIVALENCE_NAMES=$(GE_EDIT)/names.txt $(call EQUIVALENCE_COMMAND,$(GE_EDIT)/$(TOP).v,$(GE_SYNTH)/stages,$(GE_EDIT)/proof) \
		$(GE_RTL) > $(GE_EDIT)/proof.log 2>&1 || { tail -20 $(GE_EDIT)/proof.log; exit 1; }
	tail -3 $(GE_EDIT)/proof.log
	sha256sum $(GE_EDIT)/$(TOP).v > $@

dcal_1100_eco1-edit-proof: $(GE_EDIT)/proved

# The proof must refuse two wrong edits: the transport stages' active-low
# reset inputs on OR(reset, hold), which holds the coarse lanes' top bits at
# 1 (design review of the ECO 2 plan), and the forwarding hold gates' lane
# enables moved onto the reset instead of the reset onto the enables, which
# holds every lane clock low after a reset
GE_WRONG = $(GE_BUILD)/edit_wrong

# $(call GE_WRONG_PROOF,NAME)
define GE_WRONG_PROOF
	$(call GE_RUN,flow/lane_mends_edit.tcl,5_3_lane_mends_edit_$(1)) DCAL_ECO_START=$(abspath $(GE_START).odb) \
		DCAL_ECO_POINTS=$(abspath $(GE_WRONG)/$(1)/points.tcl) DCAL_ECO_NETLIST=$(abspath $(GE_WRONG)/$(1)/$(TOP).v) \
		> /dev/null || { tail -30 $(GE_LOGS)/5_3_lane_mends_edit_$(1).log; exit 1; }
	status=0; \
	DCAL_EQUIVALENCE_NAMES=$(GE_EDIT)/names.txt $(call EQUIVALENCE_COMMAND,$(GE_WRONG)/$(1)/$(TOP).v,$(GE_SYNTH)/stages,$(GE_WRONG)/$(1)/proof) \
		$(GE_RTL) > $(GE_WRONG)/$(1)/proof.log 2>&1 || status=$$?; \
	echo "$(1): proof ends with exit $$status"; \
	test $$status -eq 1
endef

dcal_1100_eco1-edit-proof-test: $(GE_EDIT)/proved
	rm -rf $(GE_WRONG)
	mkdir -p $(GE_WRONG)/polarity $(GE_WRONG)/enables
	sed 's/ low AND2x\([0-9]\) / high OR2x\1 /' $(GE_EDIT)/points.tcl > $(GE_WRONG)/polarity/points.tcl
	! cmp -s $(GE_EDIT)/points.tcl $(GE_WRONG)/polarity/points.tcl
	python3 -c "import re; \
		text = open('$(GE_EDIT)/points.tcl').read(); \
		pattern = r'^lappend fwd_hold_edits \{(\S+) ([AB]) (\S+) (\S+)\}$$'; \
		edits = re.findall(pattern, text, re.M); \
		assert len(edits) == 4, edits; \
		swap = lambda match: 'lappend fwd_hold_edits {%s %s %s %s}' % (match[1], 'A' if match[2] == 'B' else 'B', match[4], match[3]); \
		open('$(GE_WRONG)/enables/points.tcl', 'w').write(re.sub(pattern, swap, text, flags=re.M))"
	! cmp -s $(GE_EDIT)/points.tcl $(GE_WRONG)/enables/points.tcl
	$(call GE_WRONG_PROOF,polarity)
	$(call GE_WRONG_PROOF,enables)
	@echo "$@: the proof refuses the active-low inputs on OR(reset, hold) and the lane enables moved onto the reset"

# The edit of release 1.2's routed database, with every lane net held and
# incremental routing of what the edit touches. It stands where routing's
# own result stands in the released flow, so that the released repair and
# final stages follow unchanged.
$(eval $(call stamp,dcal_1100_eco1_layout,$(GE_START).odb $(GE_START_RESULTS)/5_route.sdc $(GE_EDIT)/points.tcl $(GE_EDIT)/lane_nets.txt flow/lane_mends.tcl flow/eco2_netlist.tcl flow/fwd_hold_netlist.tcl flow/config_1100.mk $(CONFIG),$(GE_EDIT)/proved))

$(GE_RESULTS)/5_3_fillcell.odb: $(STAMPS)/dcal_1100_eco1_layout.sha
	rm -f $@
	mkdir -p $(GE_RESULTS) $(GE_BUILD)/place
	cp $(GE_START_RESULTS)/5_route.sdc $(GE_RESULTS)/5_route.sdc
	sha256sum $(GE_START).odb | tee $(GE_BUILD)/start.sha256
	$(call GE_RUN,flow/lane_mends.tcl,5_3_lane_mends) DCAL_ECO_START=$(abspath $(GE_START).odb) \
		DCAL_ECO_POINTS=$(abspath $(GE_EDIT)/points.tcl) DCAL_ECO_LANE_NETS=$(abspath $(GE_EDIT)/lane_nets.txt) \
		DCAL_ECO_NETLIST=$(abspath $(GE_BUILD)/place/$(TOP).v) DCAL_ECO_PROVED=$(abspath $(GE_EDIT)/$(TOP).v) \
		> /dev/null || { tail -30 $(GE_LOGS)/5_3_lane_mends.log; exit 1; }
	grep "^ECO" $(GE_LOGS)/5_3_lane_mends.log > $(GE_BUILD)/changes.txt
	grep "^ECO2\?: " $(GE_BUILD)/changes.txt
	test -f $@

# Release 1.2's repair, with every instance and net of the start marked not
# to be touched, and the stage fails if its change list names any of them
$(eval $(call stamp,dcal_1100_eco1_keep,$(GE_START).odb flow/eco_keep.tcl,$(GE_START).gds))

$(GE_EDIT)/keep.txt: $(STAMPS)/dcal_1100_eco1_keep.sha
	@mkdir -p $(@D)
	$(call GE_RUN,flow/eco_keep.tcl,5_3_keep) DCAL_ECO_START=$(abspath $(GE_START).odb) \
		DCAL_ECO_KEEP=$(abspath $@) > /dev/null || { tail -20 $(GE_LOGS)/5_3_keep.log; exit 1; }
	grep "^ECO keep" $(GE_LOGS)/5_3_keep.log
	test -f $@

$(eval $(call stamp,dcal_1100_eco1_repair,$(GE_RESULTS)/5_3_fillcell.odb $(GE_EDIT)/keep.txt $(SDC) flow/config_1100.mk $(CONFIG) flow/modes.tcl flow/eco.tcl scripts/eco_confined.py,$(GE_RESULTS)/5_3_fillcell.odb $(GE_EDIT)/keep.txt,$(DONT_USE_CELLS)))

$(GE_RESULTS)/5_4_eco.odb: $(STAMPS)/dcal_1100_eco1_repair.sha
	rm -f $@
	$(call GE_RUN,flow/eco.tcl,5_4_eco) DCAL_ECO_KEEP=$(abspath $(GE_EDIT)/keep.txt) > /dev/null \
		|| { tail -20 $(GE_LOGS)/5_4_eco.log; exit 1; }
	grep "^ECO" $(GE_LOGS)/5_4_eco.log | grep -v "^ECO routed again"
	python3 scripts/eco_confined.py --log $(GE_LOGS)/5_4_eco.log --keep $(GE_EDIT)/keep.txt \
		--report $(GE_BUILD)/repair_confined.txt
	test -f $@

# Final stages, and the lane nets' wiring against the start's
$(eval $(call stamp,dcal_1100_eco1_final,$(GE_RESULTS)/5_4_eco.odb $(SDC) flow/config_1100.mk $(CONFIG) flow/final_pre.tcl scripts/lane_wiring.py,$(GE_RESULTS)/5_4_eco.odb))

$(GE_FINAL)/$(TOP).gds: $(STAMPS)/dcal_1100_eco1_final.sha
	cp $(GE_RESULTS)/5_4_eco.odb $(GE_RESULTS)/5_route.odb
	$(GE_ORFS) do-finish
	$(GE_ORFS) do-gds
	python3 scripts/lane_wiring.py --start $(GE_START).def --def $(GE_RESULTS)/6_final.def \
		--nets $(GE_EDIT)/lane_nets.txt --report $(GE_BUILD)/lane_wiring.txt
	@mkdir -p $(GE_FINAL)
	cp $(GE_RESULTS)/6_final.odb $(GE_FINAL)/$(TOP).odb
	cp $(GE_RESULTS)/6_final.def $(GE_FINAL)/$(TOP).def
	cp $(GE_RESULTS)/6_final.v $(GE_FINAL)/$(TOP).v
	cp $(GE_RESULTS)/6_final.gds $(GE_FINAL)/$(TOP).gds

# The routed netlist against the patched RTL
dcal_1100_eco1-equivalence: $(GE_FINAL)/$(TOP).gds
	DCAL_EQUIVALENCE_NAMES=$(GE_EDIT)/names.txt $(call EQUIVALENCE_COMMAND,$(GE_FINAL)/$(TOP).v,$(GE_SYNTH)/stages,$(GE_BUILD)/equivalence) \
		$(GE_RTL)

# Our own checks and views of the ECO's layout, with the grade's flow targets
# on the ECO's folders and the layout taken as built
.PHONY: dcal_1100_eco1-views dcal_1100_eco1-reports dcal_1100_eco1-lane-compare dcal_1100_eco1-lane-compare-test

dcal_1100_eco1-views: $(GE_FINAL)/$(TOP).gds
	$(GE_MAKE) views

dcal_1100_eco1-reports: $(GE_FINAL)/$(TOP).gds
	$(GE_MAKE) vt-util scan-sim units
	$(MAKE) --no-print-directory dcal_1100_eco1-lane-compare

# Lane paths, offsets and clocks beside release 1.2's, at SS and FF; the
# comparison must stop on a lane report that did not pass
dcal_1100_eco1-lane-compare: $(GE_FINAL)/$(TOP).gds
	$(GRADE_MAKE) -o $(GE_START).gds clock-report lane-paths
	$(GE_MAKE) clock-report lane-paths
	python3 scripts/lane_compare.py --start $(GRADE_BUILD)/clocks --layout $(GE_BUILD)/clocks \
		--report $(GE_BUILD)/lane_compare.txt

dcal_1100_eco1-lane-compare-test: dcal_1100_eco1-lane-compare
	rm -rf $(GE_BUILD)/clocks_cut
	cp -r $(GE_BUILD)/clocks $(GE_BUILD)/clocks_cut
	grep -v "^PASS FF" $(GE_BUILD)/clocks/lane_paths_FF.txt > $(GE_BUILD)/clocks_cut/lane_paths_FF.txt
	! python3 scripts/lane_compare.py --start $(GRADE_BUILD)/clocks --layout $(GE_BUILD)/clocks_cut \
		--report $(GE_BUILD)/lane_compare_cut.txt

endif

# make views builds the ECO's hand-off views beside the released ones
ifeq ($(BUILD),build/dcal)
views: dcal_1100_eco1-views
endif

# Bench runs at the grade's period on release 1.2's RTL and on the ECO's, both
# with the ECO's bench. On release 1.2's RTL reset_hold must fail first on a
# lane word made of samples from before a one-cycle core reset, and
# reset_lane_clock first on a held lane's dac_ck high in the first cycle of a
# one-cycle core reset, so that a crash or another fault is not taken for
# either; reset_lane_clock also meets that RTL's old lane words on its way.
# On the ECO's RTL both must pass with every lane word and every dac_ck as
# documented.
.PHONY: dcal_1100_eco1-lane-runs

GE_RUNS_DIR = $(GE_BUILD)/lane_runs
GE_RUNS     = $(shell python3 -c "import tomllib; \
	runs = [run for bench in tomllib.load(open('signoff/$(TOP)_1100_eco1.toml', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run.replace(' ', ',') for run in runs if run.split()[0] in ('+test=reset_hold', '+test=reset_lane_clock')))")

GE_HOLD_SUMMARY = core resets: .* lane words against the idle codes, 0 differed

# $(call GE_RUN_STEPS,RUN,FIRST MISMATCH,SUMMARY WHEN PASSED)
define GE_RUN_STEPS
	run=$$(echo "$(GE_RUNS)" | tr ' ' '\n' | grep "^+test=$(1),"); \
	test -n "$$run" || { echo "no run $(1) in the configuration"; exit 1; }; \
	! $(GE_RUNS_DIR)/released/obj/bench $$(echo $$run | tr , ' ') +period_ns=$(GRADE_PERIOD_NS) \
		> $(GE_RUNS_DIR)/released/$(1).log 2>&1; \
	$(GE_RUNS_DIR)/mended/obj/bench $$(echo $$run | tr , ' ') +period_ns=$(GRADE_PERIOD_NS) \
		> $(GE_RUNS_DIR)/mended/$(1).log 2>&1 || { tail -20 $(GE_RUNS_DIR)/mended/$(1).log; exit 1; }
	grep -q "core_clk period $(GRADE_PERIOD_NS) ns" $(GE_RUNS_DIR)/released/$(1).log
	grep -q "^BENCH FAIL" $(GE_RUNS_DIR)/released/$(1).log
	! grep -q "^BENCH PASS" $(GE_RUNS_DIR)/released/$(1).log
	grep -m 1 "^MISMATCH" $(GE_RUNS_DIR)/released/$(1).log | grep -Eq '$(2)'
	grep -m 1 "^MISMATCH" $(GE_RUNS_DIR)/released/$(1).log
	grep -q "core_clk period $(GRADE_PERIOD_NS) ns" $(GE_RUNS_DIR)/mended/$(1).log
	test "$$(grep "^BENCH" $(GE_RUNS_DIR)/mended/$(1).log | tail -1)" = "BENCH PASS"
	! grep -q "BENCH FAIL\|%Error\|^MISMATCH" $(GE_RUNS_DIR)/mended/$(1).log
	grep -E "$(3)" $(GE_RUNS_DIR)/mended/$(1).log
endef

dcal_1100_eco1-lane-runs: dcal_1100_eco1-src eco1-src $(SIM_CELLS) $(SRAM_MODELS)
	test -n "$(firstword $(GRADE_RTL))" -a -n "$(firstword $(GE_RTL))" -a -n "$(firstword $(GE_BENCH))"
	rm -rf $(GE_RUNS_DIR)
	mkdir -p $(GE_RUNS_DIR)/released $(GE_RUNS_DIR)/mended
	$(VERILATOR) $(LANE_CLOCK_FLAGS) -Mdir $(GE_RUNS_DIR)/released/obj $(SIM_CELLS) $(SRAM_MODELS) $(GRADE_RTL) \
		$(GE_BENCH) > $(GE_RUNS_DIR)/released/build.log 2>&1 || { tail -20 $(GE_RUNS_DIR)/released/build.log; exit 1; }
	$(VERILATOR) $(LANE_CLOCK_FLAGS) -Mdir $(GE_RUNS_DIR)/mended/obj $(SIM_CELLS) $(SRAM_MODELS) $(GE_RTL) \
		$(GE_BENCH) > $(GE_RUNS_DIR)/mended/build.log 2>&1 || { tail -20 $(GE_RUNS_DIR)/mended/build.log; exit 1; }
	$(call GE_RUN_STEPS,reset_hold,$(HOLD_DR24_LINE),$(GE_HOLD_SUMMARY))
	$(call GE_RUN_STEPS,reset_lane_clock,$(LANE_CLOCK_LINE),$(LANE_CLOCK_SUMMARY) 0 differed)
	@echo "$@: reset_hold and reset_lane_clock fail on release 1.2's RTL and pass on $(GE_SRC)/rtl at $(GRADE_PERIOD_NS) ns"

# A lane hold of six edges at the grade's period: the derivative's steps on
# the ECO's sources, with reset_hold and the design file's run resets at
# 0.909 ns. Both must fail, each first on a coarse lane word from before a
# one-cycle core reset, and the trial with the COARSE_DELAY write handed over
# in the first cycle after the reset must show the word.
.PHONY: dcal_1100_eco1-hold-delay-test

dcal_1100_eco1-hold-delay-test: HOLD_BUILD   = $(GE_BUILD)
dcal_1100_eco1-hold-delay-test: HOLD_SRC     = $(GE_SRC)
dcal_1100_eco1-hold-delay-test: HOLD_DESIGN  = $(GE_DESIGN)
dcal_1100_eco1-hold-delay-test: HOLD_RTL     = $(GE_RTL)
dcal_1100_eco1-hold-delay-test: HOLD_SIGNOFF = signoff/$(TOP)_1100_eco1.toml
dcal_1100_eco1-hold-delay-test: HOLD_DR24_RUN = $(shell python3 -c "import tomllib; \
	runs = [run for bench in tomllib.load(open('signoff/$(TOP)_1100_eco1.toml', 'rb'))['extra_bench'] for run in bench['plusargs']]; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=reset_hold'))") +period_ns=$(GRADE_PERIOD_NS)
dcal_1100_eco1-hold-delay-test: HOLD_RESETS_RUN = $(shell python3 -c "import json; \
	runs = json.load(open('$(GE_DESIGN)'))['bench']['plusargs']; \
	print(' '.join(run for run in runs if run.split()[0] == '+test=resets'))") +period_ns=$(GRADE_PERIOD_NS)

dcal_1100_eco1-hold-delay-test: dcal_1100_eco1-src $(SIM_CELLS) $(SRAM_MODELS)
	test "$(words $(filter +test=%,$(HOLD_DR24_RUN) $(HOLD_RESETS_RUN)))" = 2
	$(HOLD_SIX_EDGE_STEPS)
	grep -q "core_clk period $(GRADE_PERIOD_NS) ns" $(HOLD_SIX_DIR)/reset_hold.log
	grep -q "core_clk period $(GRADE_PERIOD_NS) ns" $(HOLD_SIX_DIR)/resets.log

# Four-state reset run of the ECO's RTL, with the lane hold's state checked
# beside the outputs
.PHONY: dcal_1100_eco1-reset

dcal_1100_eco1-reset: dcal_1100_eco1-src
	$(MAKE) --no-print-directory BUILD=$(GE_BUILD) RTL="$(GE_RTL)" reset-sim \
		RESET_CHECKS=tests/reset/dcal_lane_hold_check.sv
	test $$(grep -c "^lane hold .* 0 unknown, PASS$$" $(GE_BUILD)/reset/reset.log) -eq 1
	grep "^lane hold" $(GE_BUILD)/reset/reset.log

# Small picture of the ECO's routed layout for the documents, committed: the
# east part, with the lane hold and the transport stages' new drivers marked
doc/pictures/$(TOP)_1100_eco1_hold.png: scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 DCAL_PICTURE_AREA="110 10 179 115" DCAL_PICTURE_MARK="eco2_* u_lane_hold*" \
		$(call PICTURE,$(GE_FINAL)/$(TOP).def,$@)

# DCAL: synthesis, layout and hand-off views
#
# A stage is redone when the content of its inputs changes, whatever their
# dates: each stage depends on a stamp that holds the checksums of its inputs
# and is rewritten only when they differ.

BUILD     ?= build/dcal
NUM_CORES ?= 8
export NUM_CORES

include tools/flow.mk

TOP      = dcal
RTL      = $(sort $(wildcard rtl/*.sv))
SDC      = $(sort $(wildcard constraints/*.sdc))
FUNC_SDC = constraints/dcal_func.sdc
SHIFT_SDC = constraints/dcal_shift.sdc
CONFIG   = flow/config.mk
CONFIG_FILES = $(sort $(CONFIG) flow/config.mk)

# The functional period of core_clk and the lane clocks in ps, for a
# configuration that sets one; the constraints take 1000 otherwise
ifdef DCAL_CORE_PERIOD_PS
export DCAL_CORE_PERIOD_PS
endif

# Sources of a configuration other than design.json's
SYNTH_SOURCES ?=

STAMPS   = $(BUILD)/stamps
SYNTH    = $(BUILD)/synth
NETLIST  = $(SYNTH)/$(TOP).v
ORFS_DIR = $(BUILD)/orfs
RESULTS  = $(ORFS_DIR)/results/asap7/$(TOP)/base
PLACED   = $(BUILD)/place
FINAL    = $(BUILD)/final
VIEWS    = $(BUILD)/views

# The platform sets its own list of cells barred from use and overwrites any
# list from the design's settings, so ours goes on the command line. DFFHQx4
# has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CONFIG)) \
	WORK_HOME=$(abspath $(ORFS_DIR)) \
	DCAL_NETLIST=$(abspath $(NETLIST)) \
	DCAL_SDC=$(abspath $(FUNC_SDC)) \
	DCAL_OUTLINE=$(abspath $(RESULTS)/outline.mk) \
	DCAL_PLACED=$(abspath $(PLACED)) \
	DCAL_FINAL=$(abspath $(FINAL)) \
	DCAL_VIEWS=$(abspath $(VIEWS)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(ORFS_TOOLS)

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

.PHONY: all synth floorplan place cts route eco final gds views ci ci-place signoff release early equivalence checks-test picture picture-final clean FORCE
.DELETE_ON_ERROR:

all: views eco1-views dcal_1100-views dcal_lp-views dcal_2to1-views dcal_lp_eco2-views dcal_lp_eco3-views \
	dcal_2to1_eco1-views dcal_1100_eco1-views

# Stamps
# $(call stamp,NAME,FILES,PREREQUISITES,VALUES)
define stamp
$(STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); printf '%s\n' '$(4)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv -f $$$$new $$@; fi
endef

# Synthesis
synth: $(NETLIST)

$(eval $(call stamp,synth,$(RTL) design.json $(SDC) $(SYNTH_SCRIPTS),,$(call SYNTH_COMMAND,DIR)$(if $(DCAL_CORE_PERIOD_PS), $(DCAL_CORE_PERIOD_PS))))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH)
	$(call SYNTH_COMMAND,$(SYNTH)) $(SYNTH_SOURCES) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }

# Floorplan: netlist into the database, outline, macros, pins, scan flops,
# taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb

# A configuration with an outline and floorplan of its own names its scripts
OUTLINE_SCRIPT    ?= flow/outline.tcl
FLOORPLAN_SCRIPTS ?= $(OUTLINE_SCRIPT) flow/floorplan.tcl flow/pins.tcl
FLOORPLAN_INPUTS = $(NETLIST) $(SDC) $(CONFIG_FILES) $(FLOORPLAN_SCRIPTS) \
	flow/scan_swap.tcl flow/pdn.tcl
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(NETLIST),$(DONT_USE_CELLS)))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FUNC_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call ORFS_RUN,$(OUTLINE_SCRIPT),2_0_outline)
	$(ORFS) do-floorplan

# Placement: first placement, scan chains, timing-driven placement, repair
# and legalization, then our checks and a DEF for the early sign-off
place: $(PLACED)/checked

$(eval $(call stamp,place,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(SDC) $(CONFIG_FILES) flow/scan_stitch.tcl flow/scan_enable.tcl flow/place_post.tcl,$(RESULTS)/2_floorplan.odb,$(DONT_USE_CELLS)))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

$(eval $(call stamp,place_checks,$(RESULTS)/3_place.odb $(SDC) $(CONFIG_FILES) scripts/check_place.tcl scripts/write_def.tcl scripts/check_floorplan.py,$(RESULTS)/3_place.odb))

$(PLACED)/checked: $(STAMPS)/place_checks.sha
	@mkdir -p $(PLACED)
	@rm -f $@
	$(call ORFS_RUN,scripts/write_def.tcl,3_6_def)
	$(call ORFS_RUN,scripts/check_place.tcl,3_7_check_func) DCAL_CHECK_SDC=$(abspath $(FUNC_SDC))
	$(call ORFS_RUN,scripts/check_place.tcl,3_7_check_shift) DCAL_CHECK_SDC=$(abspath $(SHIFT_SDC))
	python3 scripts/check_floorplan.py --def $(PLACED)/$(TOP).def --config $(CONFIG) \
		--outline $(RESULTS)/outline.mk --report $(PLACED)/floorplan_check.txt
	touch $@

ci-place: place checks-test

# Checks of every landing, the README's test command, in four lanes side by side
ci:
	scripts/ci.sh

# Whole sign-off from a clean checkout: release 1.0, ECO 1, the 1100 grade,
# the low-power revision, the 2:1 derivative, ECO 2, ECO 3, the
# derivative's first ECO and ECO 4, each from layout to
# GDS and views, the sign-off command, then our own checks of each routed
# design and their bad-input tests, and the proofs of the sign-off's
# survivors. Each configuration's sign-off and checks write what failed to
# the configuration's signoff.failed and go on, so that every check runs
# even where another failed; signoff-verdict fails at the end if any did.
SIGNOFF_CONFIGS = dcal dcal_eco1 dcal_1100 dcal_lp dcal_2to1 dcal_lp_eco2 dcal_lp_eco3 dcal_2to1_eco1 \
	dcal_1100_eco1
SIGNOFF_VIEWS   = views eco1-views dcal_1100-views dcal_lp-views dcal_2to1-views dcal_lp_eco2-views \
	dcal_lp_eco3-views dcal_2to1_eco1-views dcal_1100_eco1-views

.PHONY: signoff-views signoff-sources signoff-verdict signoff-survivors $(SIGNOFF_CONFIGS:%=signoff-%-run) \
	$(SIGNOFF_CONFIGS:%=signoff-%-checks) signoff-dcal_2to1-checks-own signoff-dcal_2to1-checks-lp \
	signoff-dcal_lp_eco2-checks-own signoff-dcal_lp_eco2-checks-lp signoff-dcal_lp_eco3-checks-own \
	signoff-dcal_lp_eco3-checks-release signoff-dcal_2to1_eco1-checks-own signoff-dcal_2to1_eco1-checks-release \
	signoff-dcal_1100_eco1-checks-own signoff-dcal_1100_eco1-checks-release

signoff: signoff-views signoff-sources
	$(MAKE) $(SIGNOFF_CONFIGS:%=signoff-%)
	$(MAKE) signoff-survivors
	$(MAKE) signoff-verdict

signoff-views: $(SIGNOFF_VIEWS)

# Sources of the patched configurations and the cell models, which several
# configurations' checks read
signoff-sources: eco1-src dcal_lp-src dcal_2to1-src dcal_lp_eco2-src dcal_lp_eco3-src dcal_2to1_eco1-src \
	dcal_1100_eco1-src sim-cells

# $(1) configuration, $(2) its build folder
define SIGNOFF_RUN
	@mkdir -p $(2)
	rm -f $(2)/signoff.failed
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(NUM_CORES) || echo "sign-off" >> $(2)/signoff.failed
endef

$(foreach name,$(SIGNOFF_CONFIGS),$(eval signoff-$(name): signoff-$(name)-run ; $$(MAKE) signoff-$(name)-checks))

signoff-dcal-run:
	$(call SIGNOFF_RUN,$(TOP),$(BUILD))

signoff-dcal-checks:
	$(MAKE) -k clock-report lane-paths vt-util scan-sim reset-sim units \
		|| echo "own checks" >> $(BUILD)/signoff.failed
	$(MAKE) -k clock-report-test lane-paths-test vt-util-test sim-checks-test checks-test bench-trace \
		bench-trace-test ahb-errors-exact-test commit-run commit-run-test \
		|| echo "own checks" >> $(BUILD)/signoff.failed

signoff-dcal_eco1-run:
	$(call SIGNOFF_RUN,$(TOP)_eco1,$(ECO1_BUILD))

signoff-dcal_eco1-checks:
	$(MAKE) -k eco1-reports eco1-equivalence eco1-mutants eco1-mutants-test eco1-sat-test \
		|| echo "own checks" >> $(ECO1_BUILD)/signoff.failed

signoff-dcal_1100-run:
	$(call SIGNOFF_RUN,$(TOP)_1100,$(GRADE_BUILD))

signoff-dcal_1100-checks:
	$(MAKE) -k dcal_1100-reports dcal_1100-equivalence dcal_1100-lef-pins dcal_1100-lef-pins-test \
		dcal_1100-bench-refuse dcal_1100-sat-runs || echo "own checks" >> $(GRADE_BUILD)/signoff.failed

signoff-dcal_lp-run:
	$(call SIGNOFF_RUN,$(TOP)_lp,$(LP_BUILD))

signoff-dcal_lp-checks:
	$(MAKE) -k dcal_lp-reports dcal_lp-equivalence dcal_lp-lef-pins dcal_lp-lef-pins-test dcal_lp-rtl-proof \
		dcal_lp-rtl-proof-test dcal_lp-reset-test dcal_lp-gate-watch dcal_lp-mutants \
		|| echo "own checks" >> $(LP_BUILD)/signoff.failed

signoff-dcal_2to1-run:
	$(call SIGNOFF_RUN,$(TOP)_2to1,$(D21_BUILD))

# The derivative's and ECO 2's checks come in two parts. The first writes only
# in the configuration's own folders. The second also makes reports of the
# low-power revision in its folder (power by kind, lane paths, the gate cone,
# input paths, stage spans) or reads its sign-off report, so it must not run
# beside the revision's own checks or beside each other (scripts/release.sh).
signoff-dcal_2to1-checks: signoff-dcal_2to1-checks-own signoff-dcal_2to1-checks-lp

signoff-dcal_2to1-checks-own:
	$(MAKE) -k dcal_2to1-equivalence dcal_2to1-checks-test dcal_2to1-lef-pins dcal_2to1-lef-pins-test \
		dcal_2to1-rtl-proof dcal_2to1-rtl-proof-test dcal_2to1-reset-test dcal_2to1-dr24 dcal_2to1-gate-watch \
		dcal_2to1-mutants dcal_2to1-mutants-test dcal_2to1-gate-mutants dcal_2to1-hold-delay-test \
		|| echo "own checks" >> $(D21_BUILD)/signoff.failed

signoff-dcal_2to1-checks-lp:
	$(MAKE) -k dcal_2to1-reports dcal_2to1-slack-classes dcal_2to1-stage-spans dcal_2to1-gate-cone \
		dcal_2to1-input-paths dcal_2to1-input-paths-test \
		|| echo "own checks" >> $(D21_BUILD)/signoff.failed

signoff-dcal_lp_eco2-run:
	$(call SIGNOFF_RUN,$(TOP)_lp_eco2,$(E2_BUILD))

signoff-dcal_lp_eco2-checks: signoff-dcal_lp_eco2-checks-own signoff-dcal_lp_eco2-checks-lp

signoff-dcal_lp_eco2-checks-own:
	$(MAKE) -k dcal_lp_eco2-equivalence dcal_lp_eco2-lef-pins dcal_lp_eco2-lef-pins-test \
		dcal_lp_eco2-edit-proof dcal_lp_eco2-edit-proof-test dcal_lp_eco2-lane-wiring-test \
		dcal_lp_eco2-repair-confined-test dcal_lp_eco2-reset-test dcal_lp_eco2-dr24 \
		dcal_lp_eco2-hold-delay-test dcal_lp_eco2-gate-watch dcal_lp_eco2-mutants dcal_lp_eco2-mutants-test \
		dcal_lp_eco2-gate-mutants \
		|| echo "own checks" >> $(E2_BUILD)/signoff.failed

signoff-dcal_lp_eco2-checks-lp:
	$(MAKE) -k dcal_lp_eco2-reports dcal_lp_eco2-lane-compare-test dcal_lp_eco2-slack-classes \
		|| echo "own checks" >> $(E2_BUILD)/signoff.failed

# ECO 3 and the derivative's first ECO. The second part of each also makes
# the clock and lane reports of its release in the release's folder, so it
# must not run beside that release's own checks.
signoff-dcal_lp_eco3-run:
	$(call SIGNOFF_RUN,$(TOP)_lp_eco3,build/dcal_lp_eco3)

signoff-dcal_lp_eco3-checks: signoff-dcal_lp_eco3-checks-own signoff-dcal_lp_eco3-checks-release

signoff-dcal_lp_eco3-checks-own:
	$(MAKE) -k dcal_lp_eco3-equivalence dcal_lp_eco3-edit-proof dcal_lp_eco3-edit-proof-test \
		dcal_lp_eco3-lane-clock dcal_lp_eco3-reset || echo "own checks" >> build/dcal_lp_eco3/signoff.failed

signoff-dcal_lp_eco3-checks-release:
	$(MAKE) -k dcal_lp_eco3-reports dcal_lp_eco3-lane-compare-test \
		|| echo "own checks" >> build/dcal_lp_eco3/signoff.failed

signoff-dcal_2to1_eco1-run:
	$(call SIGNOFF_RUN,$(TOP)_2to1_eco1,build/dcal_2to1_eco1)

signoff-dcal_2to1_eco1-checks: signoff-dcal_2to1_eco1-checks-own signoff-dcal_2to1_eco1-checks-release

signoff-dcal_2to1_eco1-checks-own:
	$(MAKE) -k dcal_2to1_eco1-equivalence dcal_2to1_eco1-edit-proof dcal_2to1_eco1-edit-proof-test \
		dcal_2to1_eco1-lane-clock dcal_2to1_eco1-reset || echo "own checks" >> build/dcal_2to1_eco1/signoff.failed

signoff-dcal_2to1_eco1-checks-release:
	$(MAKE) -k dcal_2to1_eco1-reports dcal_2to1_eco1-lane-compare-test \
		|| echo "own checks" >> build/dcal_2to1_eco1/signoff.failed

# ECO 4. Its second part also makes the clock and lane reports of release
# 1.2 in the grade's folder, so it must not run beside the grade's own checks.
signoff-dcal_1100_eco1-run:
	$(call SIGNOFF_RUN,$(TOP)_1100_eco1,$(GE_BUILD))

signoff-dcal_1100_eco1-checks: signoff-dcal_1100_eco1-checks-own signoff-dcal_1100_eco1-checks-release

signoff-dcal_1100_eco1-checks-own:
	$(MAKE) -k dcal_1100_eco1-equivalence dcal_1100_eco1-edit-proof dcal_1100_eco1-edit-proof-test \
		dcal_1100_eco1-lane-runs dcal_1100_eco1-hold-delay-test dcal_1100_eco1-reset \
		|| echo "own checks" >> $(GE_BUILD)/signoff.failed

signoff-dcal_1100_eco1-checks-release:
	$(MAKE) -k dcal_1100_eco1-reports dcal_1100_eco1-lane-compare-test \
		|| echo "own checks" >> $(GE_BUILD)/signoff.failed

signoff-survivors:
	rm -f $(SURVIVOR_BUILD)/signoff.failed
	@mkdir -p $(SURVIVOR_BUILD)
	$(MAKE) -k -j 4 survivor-proofs survivor-proofs-test survivor-hold survivor-hold-test \
		|| echo "survivor proofs" >> $(SURVIVOR_BUILD)/signoff.failed

# Every configuration's record, and the survivors': a missing record means
# that its sign-off never ran
signoff-verdict:
	@status=0; \
	for build in $(BUILD) $(ECO1_BUILD) $(GRADE_BUILD) $(LP_BUILD) $(D21_BUILD) $(E2_BUILD) build/dcal_lp_eco3 \
		build/dcal_2to1_eco1 $(GE_BUILD) $(SURVIVOR_BUILD); do \
		if test ! -d $$build; then echo "$$build: no sign-off ran"; status=1; \
		elif test -s $$build/signoff.failed; then \
			echo "$$build failed: $$(tr '\n' ' ' < $$build/signoff.failed)"; status=1; fi; \
	done; \
	for name in $(SIGNOFF_CONFIGS); do \
		if ! grep -q '"verdict": "PASS"' build/signoff/$$name/report.json 2>/dev/null; then \
			echo "$$name: no SIGNOFF PASS in build/signoff/$$name/report.json"; status=1; fi; \
	done; \
	test $$status -eq 0 && echo "signoff-verdict: every sign-off passed with its own checks and the survivors' proofs"; \
	exit $$status

# The same with the release bars of the sign-off command, under which
# nothing may be open. The layouts are built one after another at the
# released thread count, since their databases must come out at the
# released hashes; the nine sign-offs with their checks then run in three
# streams side by side (scripts/release.sh).
release:
	scripts/release.sh

early: place
	signoff run signoff/$(TOP).toml --early $(PLACED)/$(TOP).def

# Placed netlist against the RTL
equivalence: place
	$(call EQUIVALENCE_COMMAND,$(PLACED)/$(TOP).v,$(SYNTH)/stages,$(BUILD)/equivalence) $(SYNTH_SOURCES)

# Clock tree
cts: $(RESULTS)/4_cts.odb

$(eval $(call stamp,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(SDC) $(CONFIG_FILES) flow/cts_pre.tcl flow/cts_post.tcl flow/modes.tcl,$(PLACED)/checked))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

# Routing
route: $(RESULTS)/5_route.odb

$(eval $(call stamp,route,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(SDC) $(CONFIG_FILES) flow/modes.tcl,$(RESULTS)/4_cts.odb))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-route

# Post-route ECO: timing repair on the extracted, routed design and
# incremental routing. Routing's own result stays in 5_3_fillcell.odb, and
# the final stage reads the ECO's through 5_route.odb.
eco: $(RESULTS)/5_4_eco.odb

$(eval $(call stamp,eco,$(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc $(SDC) $(CONFIG_FILES) flow/modes.tcl flow/eco.tcl,$(RESULTS)/5_route.odb,$(DONT_USE_CELLS)))

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.sha
	rm -f $@
	$(call ORFS_RUN,flow/eco.tcl,5_4_eco) > /dev/null
	grep "^ECO" $(ORFS_DIR)/logs/asap7/$(TOP)/base/5_4_eco.log
	test -f $@

# Final database, DEF and GDS
final: $(FINAL)/$(TOP).gds
gds: final

$(eval $(call stamp,final,$(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.sdc $(SDC) $(CONFIG_FILES) flow/final_pre.tcl,$(RESULTS)/5_4_eco.odb))

$(FINAL)/$(TOP).gds: $(STAMPS)/final.sha
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.odb $(FINAL)/$(TOP).odb
	cp $(RESULTS)/6_final.def $(FINAL)/$(TOP).def
	cp $(RESULTS)/6_final.v $(FINAL)/$(TOP).v
	cp $(RESULTS)/6_final.gds $(FINAL)/$(TOP).gds

# Layout pictures of the placed and the final design
PICTURE = DCAL_DEF=$(1) DCAL_PICTURE=$(2) QT_QPA_PLATFORM=offscreen \
	$(PICTURE_TOOL) -exit -no_splash -threads $(NUM_CORES) scripts/picture.tcl

picture: $(PLACED)/checked
	$(call PICTURE,$(PLACED)/$(TOP).def,$(PLACED)/$(TOP).png)

picture-final: $(FINAL)/$(TOP).gds
	$(call PICTURE,$(FINAL)/$(TOP).def,$(FINAL)/$(TOP).png)

# Small pictures for the documents, committed
doc/pictures/$(TOP)_placed.png: $(PLACED)/checked scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 $(call PICTURE,$(PLACED)/$(TOP).def,$@)

doc/pictures/$(TOP)_routed.png: $(FINAL)/$(TOP).gds scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 $(call PICTURE,$(FINAL)/$(TOP).def,$@)

# Our checks must refuse a bad placement and constraints that match nothing
checks-test: $(PLACED)/checked
	! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --config $(CONFIG) \
		--report $(PLACED)/bad_floorplan_check.txt
	grep -q FAIL $(PLACED)/bad_floorplan_check.txt
	! $(call ORFS_RUN,scripts/check_place.tcl,3_8_check_unmatched) DCAL_CHECK_SDC=$(abspath tests/cases/unmatched.sdc)
	grep -q "FAIL constraint matches nothing" $(PLACED)/unmatched.check.txt

clean:
	rm -rf $(BUILD)

FORCE:

# Checks and reports of the routed design, one fragment for each area, with
# the simulation settings first, since their cell models are prerequisites
include tools/sim.mk
include $(sort $(wildcard mk/*.mk))

# Cell models of the simulations, made once before CI's lanes share them
.PHONY: sim-cells
sim-cells: $(SIM_CELLS)

# ECO 1: saturation flags on the release 1.0 routed database
#
# The released sources, scripts and database stay as they are. The patched
# copy of the sources is synthesized on its own, a script edits a copy of
# the 1.0 routed database, and the released post-route repair and final
# stages then run on the result in a folder of its own.

.PHONY: eco1-src eco1-synth eco1 eco1-views eco1-equivalence eco1-reports

ECO1_BUILD   = build/dcal_eco1
ECO1_SRC     = $(ECO1_BUILD)/src
ECO1_SYNTH   = $(ECO1_BUILD)/synth
ECO1_FINAL   = $(ECO1_BUILD)/final
ECO1_ORFS_DIR = $(ECO1_BUILD)/orfs
ECO1_RESULTS = $(ECO1_ORFS_DIR)/results/asap7/$(TOP)/base
ECO1_LOGS    = $(ECO1_ORFS_DIR)/logs/asap7/$(TOP)/base
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO1_DESIGN  = eco/dcal_eco1.json
ECO1_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO1_DESIGN)'))['files']))")

# Sources
# The released RTL, model and testbench are copied and patched. The copy is
# made again whenever a source or a patch changes.
eco1-src: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(RTL) $(wildcard model/*.sv tb/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		patch -s -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's netlist
eco1-synth: $(ECO1_SYNTH)/$(TOP).v

$(eval $(call stamp,eco1_synth,eco/rtl.patch $(RTL) $(ECO1_DESIGN) $(SDC) $(SYNTH_SCRIPTS),$(ECO1_SRC)/patched,$(call SYNTH_COMMAND,DIR)))

$(ECO1_SYNTH)/$(TOP).v: $(STAMPS)/eco1_synth.sha
	@mkdir -p $(ECO1_SYNTH)
	$(call SYNTH_COMMAND,$(ECO1_SYNTH)) $(ECO1_RTL) > $(ECO1_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(ECO1_SYNTH)/synth.log; exit 1; }

# Layout
ECO1_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO1_ORFS_DIR)) DCAL_NETLIST=$(abspath $(ECO1_SYNTH)/$(TOP).v) \
	DCAL_PLACED=$(abspath $(ECO1_BUILD)/place) DCAL_FINAL=$(abspath $(ECO1_FINAL)) \
	DCAL_VIEWS=$(abspath $(ECO1_BUILD)/views)
ECO1_RUN = $(ECO1_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

eco1: $(ECO1_FINAL)/$(TOP).gds

# Patch points: the nets that the new cells read, found in the 1.0 netlist
# by simulation and by name, the targets of the new cells, and the chain
# links, clock and scan enable of the new flops
$(eval $(call stamp,eco1_points,$(FINAL)/$(TOP).v $(FINAL)/$(TOP).def scripts/eco1_points.py scripts/scan_chains.py,$(FINAL)/$(TOP).gds))

$(ECO1_BUILD)/points.tcl: $(STAMPS)/eco1_points.sha
	@mkdir -p $(@D)
	python3 scripts/eco1_points.py --netlist $(FINAL)/$(TOP).v --def $(FINAL)/$(TOP).def \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@.new > $(ECO1_BUILD)/points.txt
	mv $@.new $@

# The edit of the 1.0 routed database, with incremental routing of what it
# touches. It stands where routing's own result stands in the released
# flow, so that the released repair and final stages follow unchanged.
$(eval $(call stamp,eco1_layout,$(FINAL)/$(TOP).odb $(RESULTS)/5_route.sdc $(ECO1_BUILD)/points.tcl flow/eco1.tcl $(CONFIG),$(ECO1_BUILD)/points.tcl $(ECO1_SYNTH)/$(TOP).v))

$(ECO1_RESULTS)/5_3_fillcell.odb: $(STAMPS)/eco1_layout.sha
	rm -f $@
	mkdir -p $(ECO1_RESULTS) $(ECO1_BUILD)/place
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	sha256sum $(FINAL)/$(TOP).odb | tee $(ECO1_BUILD)/start.sha256
	$(call ECO1_RUN,flow/eco1.tcl,5_3_eco1) DCAL_ECO1_START=$(abspath $(FINAL)/$(TOP).odb) \
		DCAL_ECO1_POINTS=$(abspath $(ECO1_BUILD)/points.tcl) \
		DCAL_ECO1_NETLIST=$(abspath $(ECO1_BUILD)/place/$(TOP).v) > /dev/null \
		|| { tail -30 $(ECO1_LOGS)/5_3_eco1.log; exit 1; }
	grep "^ECO1" $(ECO1_LOGS)/5_3_eco1.log > $(ECO1_BUILD)/changes.txt
	tail -n 1 $(ECO1_BUILD)/changes.txt
	test -f $@

$(eval $(call stamp,eco1_repair,$(ECO1_RESULTS)/5_3_fillcell.odb $(SDC) $(CONFIG) flow/modes.tcl flow/eco.tcl,$(ECO1_RESULTS)/5_3_fillcell.odb,$(DONT_USE_CELLS)))

$(ECO1_RESULTS)/5_4_eco.odb: $(STAMPS)/eco1_repair.sha
	rm -f $@
	$(call ECO1_RUN,flow/eco.tcl,5_4_eco) > /dev/null
	grep "^ECO" $(ECO1_LOGS)/5_4_eco.log
	test -f $@

$(eval $(call stamp,eco1_final,$(ECO1_RESULTS)/5_4_eco.odb $(SDC) $(CONFIG) flow/final_pre.tcl,$(ECO1_RESULTS)/5_4_eco.odb))

$(ECO1_FINAL)/$(TOP).gds: $(STAMPS)/eco1_final.sha
	cp $(ECO1_RESULTS)/5_4_eco.odb $(ECO1_RESULTS)/5_route.odb
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds
	@mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO1_FINAL)/$(TOP).odb
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/$(TOP).def
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL)/$(TOP).v
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/$(TOP).gds

# The ECO's routed netlist against the patched RTL
eco1-equivalence: $(ECO1_FINAL)/$(TOP).gds
	$(call EQUIVALENCE_COMMAND,$(ECO1_FINAL)/$(TOP).v,$(ECO1_SYNTH)/stages,$(ECO1_BUILD)/equivalence) $(ECO1_RTL)

# Our own checks and the views of the ECO's layout: the same make targets
# as for release 1.0, on the ECO's folders, with the ECO's layout taken as
# built
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1_BUILD) SIGNOFF_DIR=build/signoff/$(TOP)_eco1 \
	-o $(ECO1_FINAL)/$(TOP).gds

eco1-views: $(ECO1_FINAL)/$(TOP).gds
	$(ECO1_MAKE) views

eco1-reports: $(ECO1_FINAL)/$(TOP).gds $(ECO1_SRC)/patched
	$(ECO1_MAKE) clock-report lane-paths vt-util scan-sim units
	$(ECO1_MAKE) reset-sim RTL="$(ECO1_RTL)"

# Mutants of the new logic, each of which some run of the ECO's testbench
# must catch, and a change of a comment alone, which none can
.PHONY: eco1-mutants eco1-mutants-test

ECO1_MUTANTS = $(sort $(wildcard tests/cases/eco1_mutants/*.patch))
ECO1_MUTATE = python3 scripts/eco1_mutants.py --design $(ECO1_DESIGN) --source $(ECO1_SRC) \
	--work $(ECO1_BUILD)/mutants --verilator "$(VERILATOR)" --models $(SIM_CELLS) $(SRAM_MODELS) \
	--threads $(SIM_THREADS)

eco1-mutants: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory $(SIM_CELLS)
	$(ECO1_MUTATE) --report $(ECO1_BUILD)/mutants.txt --equivalent tests/cases/eco1_mutants_equivalent.txt $(ECO1_MUTANTS)

eco1-mutants-test: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory $(SIM_CELLS)
	! $(ECO1_MUTATE) --report $(ECO1_BUILD)/mutants_test.txt tests/cases/eco1_mutant_none.patch
	grep -q "^FAIL eco1_mutant_none survives every run" $(ECO1_BUILD)/mutants_test.txt

# Each SAT run of the configuration's extra bench must fail on its own bad
# input, which none of the twelve runs catches in two of the four cases
.PHONY: eco1-sat-test

# $(call ECO1_SAT_CASE,TEST,PATCHES)
ECO1_SAT_CASE = $(ECO1_MUTATE) --extra-from signoff/dcal_eco1.toml --only $(1) \
	--report $(ECO1_BUILD)/sat_test_$(1).txt $(addprefix tests/cases/eco1_sat_,$(addsuffix .patch,$(2)))

eco1-sat-test: $(ECO1_SRC)/patched
	$(MAKE) --no-print-directory $(SIM_CELLS)
	$(call ECO1_SAT_CASE,sat_hreset,hreset_early_start)
	$(call ECO1_SAT_CASE,sat_core_reset,core_reset_write_wins)
	$(call ECO1_SAT_CASE,sat_enable,enable_live enable_last_sample)
	@echo "eco1-sat-test: each SAT run fails on its own bad input"

# make views builds the hand-off views of release 1.1 beside those of 1.0
ifeq ($(BUILD),build/dcal)
views: eco1-views
endif

# ECO 3 (dcal_lp_eco3, on release 1.7's routed database) and the derivative's
# first ECO (dcal_2to1_eco1, on release 1.5's): the forwarding hold of each
# lane follows its clock gate's enable through a core reset.
#
# Both start from RTL that is the derivative's file for file, so one RTL
# patch and one bench patch serve both. Each configuration patches a copy of
# its release's sources in a folder of its own.

FH_PATCHES = $(wildcard eco/fwd_hold_rtl.patch eco/fwd_hold_bench.patch)

# $(call FH_SOURCES,NAME,BUILD,RELEASE_SRC)
define FH_SOURCES
.PHONY: $(1)-src

$(1)-src: $(2)/src/patched

$(2)/src/patched: $(3)/patched $(FH_PATCHES)
	rm -rf $(2)/src
	mkdir -p $(2)/src
	cp -r $(3)/rtl $(3)/model $(3)/tb $(2)/src/
	for patch in $(FH_PATCHES); do \
		patch -s -d $(2)/src -p1 --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	touch $$@
endef

$(eval $(call FH_SOURCES,dcal_lp_eco3,build/dcal_lp_eco3,$(E2_SRC)))
$(eval $(call FH_SOURCES,dcal_2to1_eco1,build/dcal_2to1_eco1,$(D21_SRC)))

# Settings of each configuration
dcal_lp_eco3_BUILD         = build/dcal_lp_eco3
dcal_lp_eco3_DESIGN        = eco/dcal_lp_eco3.json
dcal_lp_eco3_CONFIG        = flow/config_lp.mk
dcal_lp_eco3_POWER         = signoff/$(TOP)_lp_power.toml
dcal_lp_eco3_RELEASE       = dcal_lp_eco2
dcal_lp_eco3_RELEASE_BUILD = $(E2_BUILD)
dcal_lp_eco3_RELEASE_MAKE  = $(E2_MAKE)

dcal_2to1_eco1_BUILD         = build/dcal_2to1_eco1
dcal_2to1_eco1_DESIGN        = eco/dcal_2to1_eco1.json
dcal_2to1_eco1_CONFIG        = flow/config_2to1.mk
dcal_2to1_eco1_POWER         = signoff/$(TOP)_2to1_power.toml
dcal_2to1_eco1_RELEASE       = dcal_2to1
dcal_2to1_eco1_RELEASE_BUILD = $(D21_BUILD)
dcal_2to1_eco1_RELEASE_MAKE  = $(D21_MAKE)

# $(call FH_LAYOUT,NAME): synthesis of the patched RTL as the reference, the
# patch points and the edited netlist with its proof, the edit of the
# release's routed database with the lane nets held, the release's repair
# confined to what the ECO touched, and the final stages
define FH_LAYOUT
$(1)_SYNTH   = $($(1)_BUILD)/synth
$(1)_EDIT    = $($(1)_BUILD)/edit
$(1)_FINAL   = $($(1)_BUILD)/final
$(1)_RESULTS = $($(1)_BUILD)/orfs/results/asap7/$(TOP)/base
$(1)_LOGS    = $($(1)_BUILD)/orfs/logs/asap7/$(TOP)/base
$(1)_RTL     = $$(shell python3 -c "import json; print(' '.join(json.load(open('$($(1)_DESIGN)'))['files']))")
$(1)_START   = $($(1)_RELEASE_BUILD)/final/$(TOP)
$(1)_START_RESULTS = $($(1)_RELEASE_BUILD)/orfs/results/asap7/$(TOP)/base
$(1)_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) WORK_HOME=$(abspath $($(1)_BUILD)/orfs) \
	DCAL_NETLIST=$(abspath $($(1)_BUILD)/synth/$(TOP).v) DCAL_PLACED=$(abspath $($(1)_BUILD)/place) \
	DCAL_FINAL=$(abspath $($(1)_BUILD)/final) DCAL_VIEWS=$(abspath $($(1)_BUILD)/views)
$(1)_MAKE = $(MAKE) --no-print-directory BUILD=$($(1)_BUILD) SIGNOFF_DIR=build/signoff/$(1) \
	CONFIG=$($(1)_CONFIG) RTL="$$($(1)_RTL)" SYNTH_SOURCES="$$($(1)_RTL)" POWER_SETTINGS=$($(1)_POWER) \
	-o $($(1)_BUILD)/final/$(TOP).gds

.PHONY: $(1) $(1)-synth $(1)-points $(1)-edit-proof $(1)-edit-proof-test $(1)-equivalence

$(1): $($(1)_BUILD)/final/$(TOP).gds

# Synthesis of the patched RTL
$(1)-synth: $$($(1)_SYNTH)/$(TOP).v

$$(eval $$(call stamp,$(1)_synth,eco/rtl.patch eco/lp_rtl.patch eco/2to1_rtl.patch $(FH_PATCHES) $(RTL) $($(1)_DESIGN) $(SDC) $(SYNTH_SCRIPTS),$($(1)_BUILD)/src/patched,$$(call SYNTH_COMMAND,DIR)))

$$($(1)_SYNTH)/$(TOP).v: $(STAMPS)/$(1)_synth.sha
	@mkdir -p $$($(1)_SYNTH)
	$$(call SYNTH_COMMAND,$$($(1)_SYNTH)) $$($(1)_RTL) > $$($(1)_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $$($(1)_SYNTH)/synth.log; exit 1; }

# Patch points in the release's routed netlist
$(1)-points: $$($(1)_EDIT)/points.tcl

$$(eval $$(call stamp,$(1)_points,$$($(1)_START).v scripts/fwd_hold_points.py scripts/eco2_points.py scripts/eco1_points.py,$$($(1)_START).gds))

$$($(1)_EDIT)/points.tcl: $(STAMPS)/$(1)_points.sha
	@mkdir -p $$(@D)
	python3 scripts/fwd_hold_points.py --netlist $$($(1)_START).v --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		--out $$@.new --lane-nets $$($(1)_EDIT)/lane_nets.txt > $$($(1)_EDIT)/points.txt
	cat $$($(1)_EDIT)/points.txt
	mv $$@.new $$@

# The edited netlist, before any routing, and its proof against the patched RTL
$$(eval $$(call stamp,$(1)_edit,$$($(1)_START).odb $$($(1)_EDIT)/points.tcl flow/fwd_hold_edit.tcl flow/fwd_hold_netlist.tcl,$$($(1)_EDIT)/points.tcl))

$$($(1)_EDIT)/$(TOP).v: $(STAMPS)/$(1)_edit.sha
	rm -f $$@
	mkdir -p $$($(1)_RESULTS)
	$$($(1)_ORFS) run RUN_SCRIPT=$(abspath flow/fwd_hold_edit.tcl) RUN_LOG_NAME_STEM=5_3_fwd_hold_edit \
		DCAL_ECO_START=$$(abspath $$($(1)_START).odb) DCAL_ECO_POINTS=$$(abspath $$($(1)_EDIT)/points.tcl) \
		DCAL_ECO_NETLIST=$$(abspath $$@) > /dev/null || { tail -30 $$($(1)_LOGS)/5_3_fwd_hold_edit.log; exit 1; }
	grep "^ECO" $$($(1)_LOGS)/5_3_fwd_hold_edit.log
	test -f $$@

# The four forwarding hold registers keep their names in the layout, and the
# checker is told the names that the patched RTL's synthesis gives them
$$(eval $$(call stamp,$(1)_edit_proof,$$($(1)_EDIT)/$(TOP).v $$($(1)_SYNTH)/$(TOP).v tools/eqcheck.tcl scripts/register_names.py,$$($(1)_EDIT)/$(TOP).v $$($(1)_SYNTH)/$(TOP).v))

$$($(1)_EDIT)/proved: $(STAMPS)/$(1)_edit_proof.sha
	rm -f $$@
	python3 scripts/register_names.py --netlist $$($(1)_EDIT)/$(TOP).v --reference $$($(1)_SYNTH)/$(TOP).v --expect 4 \
		--out $$($(1)_EDIT)/names.txt
	DCAL_EQUIVALENCE_NAMES=$$($(1)_EDIT)/names.txt $$(call EQUIVALENCE_COMMAND,$$($(1)_EDIT)/$(TOP).v,$$($(1)_SYNTH)/stages,$$($(1)_EDIT)/proof) $$($(1)_RTL) \
		> $$($(1)_EDIT)/proof.log 2>&1 || { tail -20 $$($(1)_EDIT)/proof.log; exit 1; }
	tail -3 $$($(1)_EDIT)/proof.log
	sha256sum $$($(1)_EDIT)/$(TOP).v > $$@

$(1)-edit-proof: $$($(1)_EDIT)/proved

# The proof must refuse an edit that moves each gate's other input, the lane
# enable, onto the reset copy instead, which holds every lane clock low
# after a reset
$(1)-edit-proof-test: $$($(1)_EDIT)/proved
	rm -rf $$($(1)_BUILD)/edit_wrong
	mkdir -p $$($(1)_BUILD)/edit_wrong
	python3 -c "import re; \
		text = open('$$($(1)_EDIT)/points.tcl').read(); \
		edits = re.findall(r'^lappend fwd_hold_edits \{(\S+) ([AB]) (\S+) (\S+)\}$$$$', text, re.M); \
		assert len(edits) == 4, edits; \
		wrong = [(gate, 'A' if pin == 'B' else 'B', enable, reset) for gate, pin, reset, enable in edits]; \
		open('$$($(1)_BUILD)/edit_wrong/points.tcl', 'w').write(''.join('lappend fwd_hold_edits {%s}\n' % ' '.join(edit) for edit in wrong))"
	$$($(1)_ORFS) run RUN_SCRIPT=$(abspath flow/fwd_hold_edit.tcl) RUN_LOG_NAME_STEM=5_3_fwd_hold_edit_wrong \
		DCAL_ECO_START=$$(abspath $$($(1)_START).odb) DCAL_ECO_POINTS=$$(abspath $$($(1)_BUILD)/edit_wrong/points.tcl) \
		DCAL_ECO_NETLIST=$$(abspath $$($(1)_BUILD)/edit_wrong/$(TOP).v) > /dev/null \
		|| { tail -30 $$($(1)_LOGS)/5_3_fwd_hold_edit_wrong.log; exit 1; }
	status=0; \
	DCAL_EQUIVALENCE_NAMES=$$($(1)_EDIT)/names.txt $$(call EQUIVALENCE_COMMAND,$$($(1)_BUILD)/edit_wrong/$(TOP).v,$$($(1)_SYNTH)/stages,$$($(1)_BUILD)/edit_wrong/proof) \
		$$($(1)_RTL) > $$($(1)_BUILD)/edit_wrong/proof.log 2>&1 || status=$$$$?; \
	echo "lane enables moved onto the reset: proof ends with exit $$$$status"; \
	test $$$$status -eq 1
	@echo "$(1)-edit-proof-test: the proof refuses the lane enables moved onto the reset"

# The edit of the release's routed database, with the lane nets held and the
# touched nets routed again. It stands where routing's own result stands in
# the released flow, so that the released repair and final stages follow.
$$(eval $$(call stamp,$(1)_layout,$$($(1)_START).odb $$($(1)_START_RESULTS)/5_route.sdc $$($(1)_EDIT)/points.tcl $$($(1)_EDIT)/lane_nets.txt flow/fwd_hold.tcl flow/fwd_hold_netlist.tcl $($(1)_CONFIG) $(CONFIG),$$($(1)_EDIT)/proved))

$$($(1)_RESULTS)/5_3_fillcell.odb: $(STAMPS)/$(1)_layout.sha
	rm -f $$@
	mkdir -p $$($(1)_RESULTS) $($(1)_BUILD)/place
	cp $$($(1)_START_RESULTS)/5_route.sdc $$($(1)_RESULTS)/5_route.sdc
	sha256sum $$($(1)_START).odb | tee $($(1)_BUILD)/start.sha256
	$$($(1)_ORFS) run RUN_SCRIPT=$(abspath flow/fwd_hold.tcl) RUN_LOG_NAME_STEM=5_3_fwd_hold \
		DCAL_ECO_START=$$(abspath $$($(1)_START).odb) DCAL_ECO_POINTS=$$(abspath $$($(1)_EDIT)/points.tcl) \
		DCAL_ECO_LANE_NETS=$$(abspath $$($(1)_EDIT)/lane_nets.txt) \
		DCAL_ECO_NETLIST=$(abspath $($(1)_BUILD)/place/$(TOP).v) DCAL_ECO_PROVED=$$(abspath $$($(1)_EDIT)/$(TOP).v) \
		> /dev/null || { tail -30 $$($(1)_LOGS)/5_3_fwd_hold.log; exit 1; }
	grep "^ECO" $$($(1)_LOGS)/5_3_fwd_hold.log > $($(1)_BUILD)/changes.txt
	grep "^ECO: " $($(1)_BUILD)/changes.txt
	test -f $$@

# The release's repair, with every instance and net of the start marked not
# to be touched, and the stage fails if its change list names any of them
$$(eval $$(call stamp,$(1)_keep,$$($(1)_START).odb flow/eco_keep.tcl,$$($(1)_START).odb))

$$($(1)_EDIT)/keep.txt: $(STAMPS)/$(1)_keep.sha
	@mkdir -p $$(@D)
	$$($(1)_ORFS) run RUN_SCRIPT=$(abspath flow/eco_keep.tcl) RUN_LOG_NAME_STEM=5_3_keep \
		DCAL_ECO_START=$$(abspath $$($(1)_START).odb) DCAL_ECO_KEEP=$$(abspath $$@) > /dev/null \
		|| { tail -20 $$($(1)_LOGS)/5_3_keep.log; exit 1; }
	grep "^ECO keep" $$($(1)_LOGS)/5_3_keep.log
	test -f $$@

$$(eval $$(call stamp,$(1)_repair,$$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_EDIT)/keep.txt $(SDC) $($(1)_CONFIG) $(CONFIG) flow/modes.tcl flow/eco.tcl scripts/eco_confined.py,$$($(1)_RESULTS)/5_3_fillcell.odb $$($(1)_EDIT)/keep.txt,$(DONT_USE_CELLS)))

$$($(1)_RESULTS)/5_4_eco.odb: $(STAMPS)/$(1)_repair.sha
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco \
		DCAL_ECO_KEEP=$$(abspath $$($(1)_EDIT)/keep.txt) > /dev/null || { tail -20 $$($(1)_LOGS)/5_4_eco.log; exit 1; }
	grep "^ECO" $$($(1)_LOGS)/5_4_eco.log | grep -v "^ECO routed again"
	python3 scripts/eco_confined.py --log $$($(1)_LOGS)/5_4_eco.log --keep $$($(1)_EDIT)/keep.txt \
		--report $($(1)_BUILD)/repair_confined.txt
	test -f $$@

# Final stages, and the lane nets' wiring against the start's
$$(eval $$(call stamp,$(1)_final,$$($(1)_RESULTS)/5_4_eco.odb $(SDC) $($(1)_CONFIG) $(CONFIG) flow/final_pre.tcl scripts/lane_wiring.py,$$($(1)_RESULTS)/5_4_eco.odb))

$($(1)_BUILD)/final/$(TOP).gds: $(STAMPS)/$(1)_final.sha
	cp $$($(1)_RESULTS)/5_4_eco.odb $$($(1)_RESULTS)/5_route.odb
	$$($(1)_ORFS) do-finish
	$$($(1)_ORFS) do-gds
	python3 scripts/lane_wiring.py --start $$($(1)_START).def --def $$($(1)_RESULTS)/6_final.def \
		--nets $$($(1)_EDIT)/lane_nets.txt --report $($(1)_BUILD)/lane_wiring.txt
	@mkdir -p $$($(1)_FINAL)
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_FINAL)/$(TOP).odb
	cp $$($(1)_RESULTS)/6_final.def $$($(1)_FINAL)/$(TOP).def
	cp $$($(1)_RESULTS)/6_final.v $$($(1)_FINAL)/$(TOP).v
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_FINAL)/$(TOP).gds

# The routed netlist against the patched RTL
$(1)-equivalence: $($(1)_BUILD)/final/$(TOP).gds
	DCAL_EQUIVALENCE_NAMES=$$($(1)_EDIT)/names.txt $$(call EQUIVALENCE_COMMAND,$$($(1)_FINAL)/$(TOP).v,$$($(1)_SYNTH)/stages,$($(1)_BUILD)/equivalence) $$($(1)_RTL)

# Our own checks and views of the ECO's layout, with the release's flow
# targets on the ECO's folders and the layout taken as built
.PHONY: $(1)-views $(1)-reports $(1)-lane-compare $(1)-lane-compare-test

$(1)-views: $($(1)_BUILD)/final/$(TOP).gds
	$$($(1)_MAKE) views

$(1)-reports: $($(1)_BUILD)/final/$(TOP).gds
	$$($(1)_MAKE) vt-util scan-sim units
	$(MAKE) --no-print-directory $(1)-lane-compare

# Lane paths, offsets and clocks beside the release's, at SS and FF; the
# comparison must stop on a lane report that did not pass
$(1)-lane-compare: $($(1)_BUILD)/final/$(TOP).gds
	$($(1)_RELEASE_MAKE) -o $$($(1)_START).gds clock-report lane-paths
	$$($(1)_MAKE) clock-report lane-paths
	python3 scripts/lane_compare.py --start $($(1)_RELEASE_BUILD)/clocks --layout $($(1)_BUILD)/clocks \
		--report $($(1)_BUILD)/lane_compare.txt

$(1)-lane-compare-test: $(1)-lane-compare
	rm -rf $($(1)_BUILD)/clocks_cut
	cp -r $($(1)_BUILD)/clocks $($(1)_BUILD)/clocks_cut
	grep -v "^PASS FF" $($(1)_BUILD)/clocks/lane_paths_FF.txt > $($(1)_BUILD)/clocks_cut/lane_paths_FF.txt
	! python3 scripts/lane_compare.py --start $($(1)_RELEASE_BUILD)/clocks --layout $($(1)_BUILD)/clocks_cut \
		--report $($(1)_BUILD)/lane_compare_cut.txt
endef

# The derivative's routed database, made by its own flow when the ECO asks
# for it first; release 1.7's has a rule of its own
ifneq ($(BUILD),$(D21_BUILD))
$(D21_BUILD)/final/$(TOP).gds: | dcal_2to1-src
	$(D21_MAKE) final
endif

# A make that runs the released flow's targets in an ECO's folder has the
# flow's own rules for that folder's files
$(if $(filter $(dcal_lp_eco3_BUILD),$(BUILD)),,$(eval $(call FH_LAYOUT,dcal_lp_eco3)))
$(if $(filter $(dcal_2to1_eco1_BUILD),$(BUILD)),,$(eval $(call FH_LAYOUT,dcal_2to1_eco1)))

# The four-state reset check of the derivative on each configuration's sources
dcal_lp_eco3-%: HOLD_BUILD = build/dcal_lp_eco3
dcal_lp_eco3-%: HOLD_SRC   = build/dcal_lp_eco3/src
dcal_lp_eco3-%: HOLD_RTL   = $(dcal_lp_eco3_RTL)
dcal_lp_eco3-%: HOLD_MAKE  = $(MAKE) --no-print-directory BUILD=build/dcal_lp_eco3 RTL="$(dcal_lp_eco3_RTL)"

dcal_2to1_eco1-%: HOLD_BUILD = build/dcal_2to1_eco1
dcal_2to1_eco1-%: HOLD_SRC   = build/dcal_2to1_eco1/src
dcal_2to1_eco1-%: HOLD_RTL   = $(dcal_2to1_eco1_RTL)
dcal_2to1_eco1-%: HOLD_MAKE  = $(MAKE) --no-print-directory BUILD=build/dcal_2to1_eco1 RTL="$(dcal_2to1_eco1_RTL)"

.PHONY: dcal_lp_eco3-reset dcal_2to1_eco1-reset

dcal_lp_eco3-reset: dcal_lp_eco3-src
	$(HOLD_RESET_STEPS)

dcal_2to1_eco1-reset: dcal_2to1_eco1-src
	$(HOLD_RESET_STEPS)

# make views builds the ECOs' hand-off views beside the released ones
ifeq ($(BUILD),build/dcal)
views: dcal_lp_eco3-views dcal_2to1_eco1-views
endif

# ECO 2: the core reset's lane hold (DR24) on the release 1.4 routed database
#
# The ECO's RTL is the low-power revision's with the derivative's lane-hold
# patch, which is the derivative's RTL, and its bench is the derivative's.
# Both are made in a folder of the ECO's own, so that the released builds
# stay as they are. The patched RTL is synthesized on its own as the
# reference, a script edits a copy of the 1.4 routed database, the edited
# netlist is proved equal to the reference before anything is placed, and
# the released post-route repair and final stages then run on the result.

.PHONY: dcal_lp_eco2-src dcal_lp_eco2-synth

E2_BUILD   = build/dcal_lp_eco2
E2_SRC     = $(E2_BUILD)/src
E2_SYNTH   = $(E2_BUILD)/synth
E2_FINAL   = $(E2_BUILD)/final
E2_ORFS_DIR = $(E2_BUILD)/orfs
E2_RESULTS = $(E2_ORFS_DIR)/results/asap7/$(TOP)/base
E2_LOGS    = $(E2_ORFS_DIR)/logs/asap7/$(TOP)/base
E2_PATCHES = $(wildcard eco/2to1_rtl.patch eco/2to1_bench.patch)
E2_DESIGN  = eco/dcal_lp_eco2.json
E2_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(E2_DESIGN)'))['files']))")

# Sources: release 1.4's patched copy with the derivative's patches on top
dcal_lp_eco2-src: $(E2_SRC)/patched

$(E2_SRC)/patched: build/dcal_lp/src/patched $(E2_PATCHES)
	rm -rf $(E2_SRC)
	mkdir -p $(E2_SRC)
	cp -r build/dcal_lp/src/rtl build/dcal_lp/src/model build/dcal_lp/src/tb $(E2_SRC)/
	for patch in $(E2_PATCHES); do \
		patch -s -d $(E2_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, the reference of the ECO's netlist
dcal_lp_eco2-synth: $(E2_SYNTH)/$(TOP).v

$(eval $(call stamp,eco2_synth,eco/rtl.patch eco/lp_rtl.patch eco/2to1_rtl.patch $(RTL) $(E2_DESIGN) $(SDC) $(SYNTH_SCRIPTS),$(E2_SRC)/patched,$(call SYNTH_COMMAND,DIR)))

$(E2_SYNTH)/$(TOP).v: $(STAMPS)/eco2_synth.sha
	@mkdir -p $(E2_SYNTH)
	$(call SYNTH_COMMAND,$(E2_SYNTH)) $(E2_RTL) > $(E2_SYNTH)/synth.log 2>&1 \
		|| { tail -20 $(E2_SYNTH)/synth.log; exit 1; }

# Layout
E2_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath flow/config_lp.mk) WORK_HOME=$(abspath $(E2_ORFS_DIR)) \
	DCAL_NETLIST=$(abspath $(E2_SYNTH)/$(TOP).v) \
	DCAL_PLACED=$(abspath $(E2_BUILD)/place) DCAL_FINAL=$(abspath $(E2_FINAL)) \
	DCAL_VIEWS=$(abspath $(E2_BUILD)/views)
E2_RUN = $(E2_ORFS) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)
E2_START = $(LP_BUILD)/final/$(TOP)
E2_EDIT  = $(E2_BUILD)/edit

.PHONY: dcal_lp_eco2 dcal_lp_eco2-points dcal_lp_eco2-edit-proof dcal_lp_eco2-edit-proof-test

# Release 1.4's routed database, made by the revision's own flow when the
# ECO asks for it first
ifneq ($(BUILD),$(LP_BUILD))
$(E2_START).gds: | dcal_lp-src
	$(LP_MAKE) final
endif

dcal_lp_eco2: $(E2_FINAL)/$(TOP).gds

# Patch points: the gate of each transport flop that takes the core reset,
# with its polarity, the lane hold's reset, clock, scan enable and chain
# links, and the lane nets that stay as routed, all found in the 1.4 netlist
dcal_lp_eco2-points: $(E2_EDIT)/points.tcl

$(eval $(call stamp,eco2_points,$(E2_START).v $(E2_START).def scripts/eco2_points.py scripts/eco1_points.py scripts/scan_chains.py,$(E2_START).gds))

$(E2_EDIT)/points.tcl: $(STAMPS)/eco2_points.sha
	@mkdir -p $(@D)
	python3 scripts/eco2_points.py --netlist $(E2_START).v --def $(E2_START).def \
		--liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --out $@.new --lane-nets $(E2_EDIT)/lane_nets.txt \
		> $(E2_EDIT)/points.txt
	mv $@.new $@

# The edited netlist, before anything is placed, and its proof against the
# patched RTL
$(eval $(call stamp,eco2_edit,$(E2_START).odb $(E2_EDIT)/points.tcl flow/eco2_edit.tcl flow/eco2_netlist.tcl,$(E2_EDIT)/points.tcl))

$(E2_EDIT)/$(TOP).v: $(STAMPS)/eco2_edit.sha
	rm -f $@
	mkdir -p $(E2_RESULTS)
	$(call E2_RUN,flow/eco2_edit.tcl,5_3_eco2_edit) DCAL_ECO2_START=$(abspath $(E2_START).odb) \
		DCAL_ECO2_POINTS=$(abspath $(E2_EDIT)/points.tcl) DCAL_ECO2_NETLIST=$(abspath $@) > /dev/null \
		|| { tail -30 $(E2_LOGS)/5_3_eco2_edit.log; exit 1; }
	grep "^ECO2: " $(E2_LOGS)/5_3_eco2_edit.log
	test -f $@

$(eval $(call stamp,eco2_edit_proof,$(E2_EDIT)/$(TOP).v $(E2_SYNTH)/$(TOP).v tools/eqcheck.tcl,$(E2_EDIT)/$(TOP).v $(E2_SYNTH)/$(TOP).v))

$(E2_EDIT)/proved: $(STAMPS)/eco2_edit_proof.sha
	rm -f $@
	$(call EQUIVALENCE_COMMAND,$(E2_EDIT)/$(TOP).v,$(E2_SYNTH)/stages,$(E2_EDIT)/proof) $(E2_RTL) \
		> $(E2_EDIT)/proof.log 2>&1 || { tail -20 $(E2_EDIT)/proof.log; exit 1; }
	tail -3 $(E2_EDIT)/proof.log
	sha256sum $(E2_EDIT)/$(TOP).v > $@

dcal_lp_eco2-edit-proof: $(E2_EDIT)/proved

# The proof must refuse an edit that puts the coarse lanes' active-low reset
# inputs on OR(reset, hold), which holds their top bits at 1 (design review
# of the ECO 2 plan)
E2_WRONG = $(E2_BUILD)/edit_wrong

dcal_lp_eco2-edit-proof-test: $(E2_EDIT)/points.tcl $(E2_SYNTH)/$(TOP).v
	rm -rf $(E2_WRONG)
	mkdir -p $(E2_WRONG)
	sed 's/ low AND2x\([0-9]\) / high OR2x\1 /' $(E2_EDIT)/points.tcl > $(E2_WRONG)/points.tcl
	! cmp -s $(E2_EDIT)/points.tcl $(E2_WRONG)/points.tcl
	$(call E2_RUN,flow/eco2_edit.tcl,5_3_eco2_edit_wrong) DCAL_ECO2_START=$(abspath $(E2_START).odb) \
		DCAL_ECO2_POINTS=$(abspath $(E2_WRONG)/points.tcl) DCAL_ECO2_NETLIST=$(abspath $(E2_WRONG)/$(TOP).v) \
		> /dev/null || { tail -30 $(E2_LOGS)/5_3_eco2_edit_wrong.log; exit 1; }
	status=0; \
	$(call EQUIVALENCE_COMMAND,$(E2_WRONG)/$(TOP).v,$(E2_SYNTH)/stages,$(E2_WRONG)/proof) $(E2_RTL) \
		> $(E2_WRONG)/proof.log 2>&1 || status=$$?; \
	echo "wrong polarity: proof ends with exit $$status"; \
	test $$status -eq 1
	@echo "dcal_lp_eco2-edit-proof-test: the proof refuses the active-low inputs on OR(reset, hold)"

# The edit of the 1.4 routed database, with the lane nets held and
# incremental routing of what the edit touches. It stands where routing's
# own result stands in the released flow, so that the released repair and
# final stages follow unchanged.
$(eval $(call stamp,eco2_layout,$(E2_START).odb $(LP_BUILD)/orfs/results/asap7/$(TOP)/base/5_route.sdc $(E2_EDIT)/points.tcl $(E2_EDIT)/lane_nets.txt flow/eco2.tcl flow/eco2_netlist.tcl flow/config_lp.mk $(CONFIG),$(E2_EDIT)/proved))

$(E2_RESULTS)/5_3_fillcell.odb: $(STAMPS)/eco2_layout.sha
	rm -f $@
	mkdir -p $(E2_RESULTS) $(E2_BUILD)/place
	cp $(LP_BUILD)/orfs/results/asap7/$(TOP)/base/5_route.sdc $(E2_RESULTS)/5_route.sdc
	sha256sum $(E2_START).odb | tee $(E2_BUILD)/start.sha256
	$(call E2_RUN,flow/eco2.tcl,5_3_eco2) DCAL_ECO2_START=$(abspath $(E2_START).odb) \
		DCAL_ECO2_POINTS=$(abspath $(E2_EDIT)/points.tcl) DCAL_ECO2_LANE_NETS=$(abspath $(E2_EDIT)/lane_nets.txt) \
		DCAL_ECO2_NETLIST=$(abspath $(E2_BUILD)/place/$(TOP).v) DCAL_ECO2_PROVED=$(abspath $(E2_EDIT)/$(TOP).v) \
		> /dev/null || { tail -30 $(E2_LOGS)/5_3_eco2.log; exit 1; }
	grep "^ECO2" $(E2_LOGS)/5_3_eco2.log > $(E2_BUILD)/changes.txt
	grep "^ECO2: " $(E2_BUILD)/changes.txt
	test -f $@

# Release 1.4's repair then runs with every instance and net of the 1.4
# routed database marked not to be touched (flow/eco_keep.tcl lists them), so
# that it can change only the ECO's own cells and nets, and the stage fails
# if its change list names any of the start's
E2_KEEP = $(E2_EDIT)/keep.txt

$(eval $(call stamp,eco2_keep,$(E2_START).odb flow/eco_keep.tcl,$(E2_START).odb))

$(E2_KEEP): $(STAMPS)/eco2_keep.sha
	@mkdir -p $(E2_EDIT)
	$(call E2_RUN,flow/eco_keep.tcl,5_3_eco2_keep) DCAL_ECO_START=$(abspath $(E2_START).odb) \
		DCAL_ECO_KEEP=$(abspath $@) > /dev/null || { tail -20 $(E2_LOGS)/5_3_eco2_keep.log; exit 1; }
	grep "^ECO keep" $(E2_LOGS)/5_3_eco2_keep.log
	test -f $@

$(eval $(call stamp,eco2_repair,$(E2_RESULTS)/5_3_fillcell.odb $(E2_KEEP) $(SDC) flow/config_lp.mk $(CONFIG) flow/modes.tcl flow/eco.tcl scripts/eco_confined.py,$(E2_RESULTS)/5_3_fillcell.odb $(E2_KEEP),$(DONT_USE_CELLS)))

$(E2_RESULTS)/5_4_eco.odb: $(STAMPS)/eco2_repair.sha
	rm -f $@
	$(call E2_RUN,flow/eco.tcl,5_4_eco) DCAL_ECO_KEEP=$(abspath $(E2_KEEP)) > /dev/null \
		|| { tail -20 $(E2_LOGS)/5_4_eco.log; exit 1; }
	grep "^ECO" $(E2_LOGS)/5_4_eco.log | grep -v "^ECO routed again"
	python3 scripts/eco_confined.py --log $(E2_LOGS)/5_4_eco.log --keep $(E2_KEEP) \
		--report $(E2_BUILD)/repair_confined.txt
	test -f $@

# The confinement must hold where the repair has work to do, and the check
# must refuse the same repair without the marks. Both runs ask for 100 ps of
# setup margin, above the ECO's worst setup slack at SS (96.4 ps in K1), and
# write results of their own names beside the stage's.
.PHONY: dcal_lp_eco2-repair-confined-test

dcal_lp_eco2-repair-confined-test: $(E2_RESULTS)/5_4_eco.odb
	$(call E2_RUN,flow/eco.tcl,5_4_eco_forced) DCAL_ECO_STAGE=5_4_eco_forced DCAL_ECO_SETUP_MARGIN=100 \
		DCAL_ECO_KEEP=$(abspath $(E2_KEEP)) > /dev/null || { tail -20 $(E2_LOGS)/5_4_eco_forced.log; exit 1; }
	python3 scripts/eco_confined.py --log $(E2_LOGS)/5_4_eco_forced.log --keep $(E2_KEEP) \
		--report $(E2_BUILD)/repair_forced.txt
	$(call E2_RUN,flow/eco.tcl,5_4_eco_unmarked) DCAL_ECO_STAGE=5_4_eco_unmarked DCAL_ECO_SETUP_MARGIN=100 \
		> /dev/null || { tail -20 $(E2_LOGS)/5_4_eco_unmarked.log; exit 1; }
	! python3 scripts/eco_confined.py --log $(E2_LOGS)/5_4_eco_unmarked.log --keep $(E2_KEEP) \
		--report $(E2_BUILD)/repair_unmarked.txt
	grep -q "^FAIL cell .* of the start resized\|^FAIL net .* of the start routed again" $(E2_BUILD)/repair_unmarked.txt
	@echo "dcal_lp_eco2-repair-confined-test: a forced repair keeps to the ECO's cells with the marks and not without"

$(eval $(call stamp,eco2_final,$(E2_RESULTS)/5_4_eco.odb $(SDC) flow/config_lp.mk $(CONFIG) flow/final_pre.tcl,$(E2_RESULTS)/5_4_eco.odb))

$(E2_FINAL)/$(TOP).gds: $(STAMPS)/eco2_final.sha
	cp $(E2_RESULTS)/5_4_eco.odb $(E2_RESULTS)/5_route.odb
	$(E2_ORFS) do-finish
	$(E2_ORFS) do-gds
	python3 scripts/lane_wiring.py --start $(E2_START).def --def $(E2_RESULTS)/6_final.def \
		--nets $(E2_EDIT)/lane_nets.txt --report $(E2_BUILD)/lane_wiring.txt
	@mkdir -p $(E2_FINAL)
	cp $(E2_RESULTS)/6_final.odb $(E2_FINAL)/$(TOP).odb
	cp $(E2_RESULTS)/6_final.def $(E2_FINAL)/$(TOP).def
	cp $(E2_RESULTS)/6_final.v $(E2_FINAL)/$(TOP).v
	cp $(E2_RESULTS)/6_final.gds $(E2_FINAL)/$(TOP).gds

# The wiring comparison must refuse a lane net whose wire moved by one unit
.PHONY: dcal_lp_eco2-lane-wiring-test

dcal_lp_eco2-lane-wiring-test: $(E2_EDIT)/points.tcl
	python3 -c "import re, sys; \
		net = [line.strip() for line in open('$(E2_EDIT)/lane_nets.txt') if not line.startswith('#')][0]; \
		text = open('$(E2_START).def').read(); \
		start = text.index('\n    - ' + net + ' '); end = text.index(';', text.index('+ ROUTED', start)); \
		block = re.sub(r'\( (\d+) ', lambda m: '( %d ' % (int(m.group(1)) + 1), text[start:end], count=1); \
		open('$(E2_BUILD)/moved_lane.def', 'w').write(text[:start] + block + text[end:])"
	! python3 scripts/lane_wiring.py --start $(E2_START).def --def $(E2_BUILD)/moved_lane.def \
		--nets $(E2_EDIT)/lane_nets.txt --report $(E2_BUILD)/moved_lane.txt
	grep -q "^FAIL .*: its wiring differ from the start" $(E2_BUILD)/moved_lane.txt
	@echo "dcal_lp_eco2-lane-wiring-test: the comparison refuses a lane net that moved"

# The ECO's routed netlist against the patched RTL
.PHONY: dcal_lp_eco2-equivalence dcal_lp_eco2-views dcal_lp_eco2-reports dcal_lp_eco2-power

dcal_lp_eco2-equivalence: $(E2_FINAL)/$(TOP).gds
	$(call EQUIVALENCE_COMMAND,$(E2_FINAL)/$(TOP).v,$(E2_SYNTH)/stages,$(E2_BUILD)/equivalence) $(E2_RTL)

# Our own checks and the views of the ECO's layout: the same make targets as
# for release 1.4, on the ECO's folders, with the ECO's layout taken as built
E2_MAKE = $(MAKE) --no-print-directory BUILD=$(E2_BUILD) SIGNOFF_DIR=build/signoff/$(TOP)_lp_eco2 \
	CONFIG=flow/config_lp.mk RTL="$(E2_RTL)" SYNTH_SOURCES="$(E2_RTL)" POWER_SETTINGS=signoff/$(TOP)_lp_power.toml \
	-o $(E2_FINAL)/$(TOP).gds

dcal_lp_eco2-views: $(E2_FINAL)/$(TOP).gds
	$(E2_MAKE) views

dcal_lp_eco2-reports: $(E2_FINAL)/$(TOP).gds
	$(E2_MAKE) clock-report lane-paths vt-util scan-sim units
	$(MAKE) --no-print-directory dcal_lp_eco2-reset dcal_lp_eco2-power dcal_lp_eco2-lane-compare

# Lane paths, offsets and clocks of the ECO beside release 1.4's, at SS and
# FF; the comparison must stop on a lane report that did not pass
.PHONY: dcal_lp_eco2-lane-compare dcal_lp_eco2-lane-compare-test

dcal_lp_eco2-lane-compare: $(E2_FINAL)/$(TOP).gds
	$(LP_MAKE) -o $(LP_BUILD)/final/$(TOP).gds clock-report lane-paths
	$(E2_MAKE) clock-report lane-paths
	python3 scripts/lane_compare.py --start $(LP_BUILD)/clocks --layout $(E2_BUILD)/clocks \
		--report $(E2_BUILD)/lane_compare.txt

dcal_lp_eco2-lane-compare-test: dcal_lp_eco2-lane-compare
	rm -rf $(E2_BUILD)/clocks_cut
	cp -r $(E2_BUILD)/clocks $(E2_BUILD)/clocks_cut
	grep -v "^PASS FF" $(E2_BUILD)/clocks/lane_paths_FF.txt > $(E2_BUILD)/clocks_cut/lane_paths_FF.txt
	! python3 scripts/lane_compare.py --start $(LP_BUILD)/clocks --layout $(E2_BUILD)/clocks_cut \
		--report $(E2_BUILD)/lane_compare_cut.txt

# Power by unit and kind of the ECO's layout beside release 1.4's, each from
# its configuration's sign-off run
dcal_lp_eco2-power: $(E2_FINAL)/$(TOP).gds
	$(LP_MAKE) POWER_LIMITS=signoff/$(TOP)_lp.limits.toml -o $(LP_BUILD)/final/$(TOP).gds power-kinds
	$(E2_MAKE) POWER_LIMITS=signoff/$(TOP)_lp_eco2.limits.toml power-kinds

# The ECO's LEF must carry release 1.0's size and pins, and the comparison
# must refuse a view in which one pin's shape has changed
.PHONY: dcal_lp_eco2-lef-pins dcal_lp_eco2-lef-pins-test

dcal_lp_eco2-lef-pins: dcal_lp_eco2-views
	python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(E2_BUILD)/views/$(TOP).lef --report $(E2_BUILD)/views/lef_pins.txt

dcal_lp_eco2-lef-pins-test: dcal_lp_eco2-views
	sed '0,/^        RECT  \([0-9.]*\) \([0-9.]*\) /s//        RECT  \1 1.000 /' $(E2_BUILD)/views/$(TOP).lef \
		> $(E2_BUILD)/views/moved_pin.lef
	! python3 scripts/lef_pins.py $(VIEWS)/$(TOP).lef $(E2_BUILD)/views/moved_pin.lef \
		--report $(E2_BUILD)/views/moved_pin.txt
	grep -q "^FAIL pin .* differs" $(E2_BUILD)/views/moved_pin.txt

# make views builds the ECO's hand-off views beside the released ones
ifeq ($(BUILD),build/dcal)
views: dcal_lp_eco2-views
endif

# Small pictures of the ECO's routed layout for the documents, committed: the
# whole block, and the lane hold with the transport stages' new drivers
doc/pictures/$(TOP)_lp_eco2_routed.png: scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 $(call PICTURE,$(E2_FINAL)/$(TOP).def,$@)

doc/pictures/$(TOP)_lp_eco2_hold.png: scripts/picture.tcl
	@mkdir -p $(@D)
	DCAL_PICTURE_WIDTH=720 DCAL_PICTURE_AREA="110 10 179 115" DCAL_PICTURE_MARK="eco2_* u_lane_hold*" \
		$(call PICTURE,$(E2_FINAL)/$(TOP).def,$@)

# Setup and hold by class of path at SS and FF, the ECO's and release 1.4's,
# each from its configuration's sign-off run
.PHONY: dcal_lp_eco2-slack-classes

dcal_lp_eco2-slack-classes:
	@mkdir -p $(E2_BUILD)
	python3 scripts/slack_classes.py build/signoff/$(TOP)_lp --report $(E2_BUILD)/slack_classes_lp.txt
	python3 scripts/slack_classes.py build/signoff/$(TOP)_lp_eco2 --report $(E2_BUILD)/slack_classes.txt

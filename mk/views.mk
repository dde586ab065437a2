# Hand-off views and the check of the timing abstract

.PHONY: views abstract-check-test

VIEW_CORNERS   = WC BC
VIEW_MODES     = func shift
VIEW_NAMES     = func_wc shift_wc func_bc shift_bc
VIEW_LOGS      = $(ORFS_DIR)/logs/asap7/$(TOP)/base
ABSTRACT_CHECK = $(BUILD)/abstract_check

views: $(VIEWS)/abstract_check.txt $(VIEWS)/$(TOP)_scan_chains.txt

# Scan chains for the tester: every element of each chain in shift order,
# from scan_in to scan_out, traced in the routed netlist, and the table of
# lengths, lockup latches and inversions
$(VIEWS)/$(TOP)_scan_chains.txt: $(VIEWS)/$(TOP).lef scripts/scan_chains.py
	python3 scripts/scan_chains.py $(FINAL)/$(TOP).v --report $(VIEWS)/$(TOP)_scan_table.txt --order $@.new \
		|| { cat $(VIEWS)/$(TOP)_scan_table.txt; exit 1; }
	mv $@.new $@

# Views
# GDS, LEF and netlist, the SPEF of each corner, and a timing model and
# block constraints for each mode at each corner. Every mode and corner has a
# session of its own. The functional session of a corner writes the corner's SPEF,
# which the shift session and the block constraints then read.
$(eval $(call stamp,views,$(FINAL)/$(TOP).odb $(SDC) $(CONFIG_FILES) flow/views.tcl flow/block_sdc.tcl,$(FINAL)/$(TOP).gds))

$(VIEWS)/$(TOP).lef: $(STAMPS)/views.sha
	rm -f $(VIEWS)/$(TOP).* $(VIEWS)/$(TOP)_*
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			name=$${mode}_$$(echo $$corner | tr A-Z a-z); \
			$(call ORFS_RUN,flow/views.tcl,7_views_$$name) DCAL_VIEW_CORNER=$$corner DCAL_VIEW_MODE=$$mode \
				> /dev/null || { tail -20 $(VIEW_LOGS)/7_views_$$name.log; exit 1; }; \
			$(call ORFS_RUN,flow/block_sdc.tcl,7_sdc_$$name) DCAL_VIEW_CORNER=$$corner DCAL_VIEW_MODE=$$mode \
				> /dev/null || { tail -20 $(VIEW_LOGS)/7_sdc_$$name.log; exit 1; }; \
		done; \
	done
	cp $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).v $(VIEWS)/

# Timing abstract against flat timing
# Each step writes its figures or its failure, and the comparison reads them
# all. Its report goes into the views once the check passes, and stays in
# the check's folder when it fails.
ABSTRACT_INPUTS = $(FINAL)/$(TOP).odb $(SDC) $(VIEWS)/$(TOP)_wc.spef $(VIEWS)/$(TOP)_bc.spef scripts/abstract_check.tcl \
	$(foreach name,$(VIEW_NAMES),$(VIEWS)/$(TOP)_$(name).lib $(VIEWS)/$(TOP)_$(name).sdc)
$(eval $(call stamp,abstract_check,$(ABSTRACT_INPUTS),$(VIEWS)/$(TOP).lef))

$(VIEWS)/abstract_check.txt: $(STAMPS)/abstract_check.sha
	rm -rf $(ABSTRACT_CHECK) $@
	@mkdir -p $(ABSTRACT_CHECK)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		for mode in $(VIEW_MODES); do \
			for step in flat block abstract; do \
				$(call ORFS_RUN,scripts/abstract_check.tcl,7_check_$${step}_$${mode}_$${corner}) \
					DCAL_CHECK_STEP=$$step DCAL_CHECK_CORNER=$$corner DCAL_CHECK_MODE=$$mode \
					DCAL_CHECK_DIR=$(abspath $(ABSTRACT_CHECK)) > /dev/null || status=1; \
			done; \
		done; \
	done; \
	DCAL_CHECK_STEP=compare DCAL_CHECK_DIR=$(ABSTRACT_CHECK) DCAL_CHECK_REPORT=$(ABSTRACT_CHECK)/report.txt \
		DCAL_FINAL=$(FINAL) DCAL_VIEWS=$(VIEWS) tclsh scripts/abstract_check.tcl > /dev/null || status=1; \
	sed -n '/^Differences/,$$p' $(ABSTRACT_CHECK)/report.txt; \
	exit $$status
	cp $(ABSTRACT_CHECK)/report.txt $@

# The check must refuse a functional model without the lane arcs
abstract-check-test:
	rm -rf $(BUILD)/abstract_check_test
	@mkdir -p $(BUILD)/abstract_check_test
	! $(call ORFS_RUN,scripts/abstract_check.tcl,7_check_bad_liberty) DCAL_CHECK_STEP=abstract DCAL_CHECK_CORNER=WC \
		DCAL_CHECK_MODE=func DCAL_CHECK_DIR=$(abspath $(BUILD)/abstract_check_test) \
		DCAL_CHECK_LIBERTY=$(abspath tests/cases/dcal_lane_arcs_missing.lib) > /dev/null
	grep -q "^FAIL func WC abstract: dcal_lane_arcs_missing.lib has no arc from core_clk to u_dcal/c0_data" \
		$(BUILD)/abstract_check_test/func_wc_abstract.txt

checks-test: abstract-check-test

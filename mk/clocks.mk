# Lane offsets, lane clock spread and the core_clk tree of the routed design

.PHONY: clock-report clock-report-test

CLOCK_REPORTS  = $(BUILD)/clocks
CLOCK_SPEF_SS ?= $(RESULTS)/6_final.spef
CLOCK_SPEF_FF ?= $(RESULTS)/6_final.spef
CLOCK_LIMITS  ?=

# $(call CLOCK_REPORT,CORNER,SPEF,LIMITS,NAME)
CLOCK_REPORT = $(call ORFS_RUN,scripts/clock_report.tcl,7_clock_$(4)) \
	DCAL_REPORT_CORNER=$(1) \
	DCAL_REPORT_ODB=$(abspath $(FINAL)/$(TOP).odb) \
	DCAL_REPORT_SPEF=$(abspath $(2)) \
	DCAL_REPORT_LIMITS=$(if $(3),$(abspath $(3))) \
	DCAL_REPORT_FILE=$(abspath $(CLOCK_REPORTS)/$(4).txt)

# One corner per session, SS and then FF; both run before the result counts
clock-report: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_REPORTS)
	status=0; \
	$(call CLOCK_REPORT,SS,$(CLOCK_SPEF_SS),$(CLOCK_LIMITS),SS) > /dev/null || status=1; \
	$(call CLOCK_REPORT,FF,$(CLOCK_SPEF_FF),$(CLOCK_LIMITS),FF) > /dev/null || status=1; \
	tail -n 1 $(CLOCK_REPORTS)/SS.txt $(CLOCK_REPORTS)/FF.txt; \
	exit $$status

# The report must refuse limits that the design misses and parasitics that
# leave the clocks bare
clock-report-test: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_REPORTS)
	! $(call CLOCK_REPORT,SS,$(CLOCK_SPEF_SS),tests/cases/clock_limits_tight.txt,tight) > /dev/null
	grep -q "^FAIL SS: [0-9]* misses" $(CLOCK_REPORTS)/tight.txt
	! $(call CLOCK_REPORT,SS,tests/cases/clock_bare.spef,,bare) > /dev/null
	grep -q "^FAIL SS: .* have no parasitics" $(CLOCK_REPORTS)/bare.txt

# Lane window from the lane gate to the pins, side by side with the timer's
# slack; one corner per session
.PHONY: lane-paths lane-paths-test

# $(call LANE_PATHS,CORNER,SPEF,NAME)
LANE_PATHS = $(call ORFS_RUN,scripts/lane_paths.tcl,7_lane_paths_$(3)) \
	DCAL_REPORT_CORNER=$(1) \
	DCAL_REPORT_ODB=$(abspath $(FINAL)/$(TOP).odb) \
	DCAL_REPORT_SPEF=$(abspath $(2)) \
	DCAL_REPORT_FILE=$(abspath $(CLOCK_REPORTS)/lane_paths_$(3).txt)

lane-paths: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_REPORTS)
	status=0; \
	$(call LANE_PATHS,SS,$(CLOCK_SPEF_SS),SS) > /dev/null || status=1; \
	$(call LANE_PATHS,FF,$(CLOCK_SPEF_FF),FF) > /dev/null || status=1; \
	tail -n 1 $(CLOCK_REPORTS)/lane_paths_SS.txt $(CLOCK_REPORTS)/lane_paths_FF.txt; \
	exit $$status

# Lane nets without parasitics must stop the report
lane-paths-test: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_REPORTS)
	! $(call LANE_PATHS,SS,tests/cases/clock_bare.spef,bare) > /dev/null
	grep -q "^FAIL SS: .* has no parasitics" $(CLOCK_REPORTS)/lane_paths_bare.txt

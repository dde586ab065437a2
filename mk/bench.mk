# The bridge's assertions on the transfer fields must fire on a front end
# that changes them under a request: the core side's during the access, the
# AHB side's after it

.PHONY: assertion-test

ASSERTION_DIR   = $(BUILD)/assertion_test
ASSERTION_BENCH = model/dcal_model_pkg.sv tb/dcal_bench_if.sv tb/dcal_bench_pkg.sv tb/dcal_tb.sv

# $(call ASSERTION_CASE,NAME,MESSAGE)
define ASSERTION_CASE
	rm -rf $(ASSERTION_DIR)/$(1)
	mkdir -p $(ASSERTION_DIR)/$(1)/rtl
	cp $(RTL) $(ASSERTION_DIR)/$(1)/rtl/
	patch -s -d $(ASSERTION_DIR)/$(1) -p1 < tests/cases/bridge_fields_unheld_$(1).patch
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
		-Wno-style -Wno-SPECIFYIGN -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb \
		-Mdir $(ASSERTION_DIR)/$(1)/obj -o bench $(SIM_CELLS) $(SRAM_MODELS) \
		$(addprefix $(ASSERTION_DIR)/$(1)/,$(RTL)) $(ASSERTION_BENCH) > $(ASSERTION_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(ASSERTION_DIR)/$(1)/build.log; exit 1; }
	! $(ASSERTION_DIR)/$(1)/obj/bench +test=ahb_errors +hclk_phase_ns=0.207 > $(ASSERTION_DIR)/$(1)/run.log 2>&1
	grep -q "dcal_cdc_bridge: $(2)" $(ASSERTION_DIR)/$(1)/run.log
endef

assertion-test: $(SIM_CELLS)
	$(call ASSERTION_CASE,early,transfer fields changed during the core's access)
	$(call ASSERTION_CASE,late,transfer fields changed under a request)
	@echo "assertion-test: both bridge assertions fire on their bad inputs"

checks-test: assertion-test

# A capture or calibration request that meets the LMS commit must get ERROR
# when it is performed before the commit. At 0.846 ns the last request of
# ahb_errors before the commit is performed 24 input cycles ahead of it, so
# the bench must fail on a register file that takes it there.

.PHONY: ahb-errors-exact-test

EXACT_DIR = $(BUILD)/ahb_errors_exact
EXACT_RUN = +test=ahb_errors +period_ns=0.846 +hclk_phase_ns=0.207 +hclk_drift_ps=-4

ahb-errors-exact-test: $(SIM_CELLS)
	rm -rf $(EXACT_DIR)
	mkdir -p $(EXACT_DIR)/rtl
	cp $(RTL) $(EXACT_DIR)/rtl/
	patch -s -d $(EXACT_DIR) -p1 < tests/cases/lms_request_before_commit.patch
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint \
		-Wno-style -Wno-SPECIFYIGN -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb \
		-Mdir $(EXACT_DIR)/obj -o bench $(SIM_CELLS) $(SRAM_MODELS) $(addprefix $(EXACT_DIR)/,$(RTL)) \
		$(ASSERTION_BENCH) > $(EXACT_DIR)/build.log 2>&1 || { tail -20 $(EXACT_DIR)/build.log; exit 1; }
	! $(EXACT_DIR)/obj/bench $(EXACT_RUN) > $(EXACT_DIR)/run.log 2>&1
	grep "LMS commit request: .* before the span, .* OKAY$$" $(EXACT_DIR)/run.log
	grep "^MISMATCH \[ahb_errors\] .* accepted in input cycle [0-9]*, before the LMS commit" $(EXACT_DIR)/run.log
	@echo "ahb-errors-exact-test: the bench fails on a request taken before the LMS commit"

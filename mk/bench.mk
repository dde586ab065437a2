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

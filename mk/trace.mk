# Port trace: what the testbench drives and sees at every dcal port at a
# core_clk period of 1.0 ns, one digest per run, against release 1.1's
#
# The released digests are made by tests/trace/released_digests.sh, which
# calls the same rules on an extracted copy of the release with TRACE_ROOT
# and TRACE_DIR set.

.PHONY: bench-trace bench-trace-released bench-trace-test

TRACE_ROOT       ?=
TRACE_DIR        ?= build/trace/current
TRACE_RELEASED    = tests/trace/released_digests.txt
TRACE_FILES       = tests/trace/dcal_port_trace.sv tests/trace/dcal_port_trace_bind.sv
TRACE_SRAM        = $(sort $(wildcard $(TRACE_ROOT)model/sram/*.sv))
TRACE_DESIGN      = $(TRACE_ROOT)design.json
TRACE_ECO1_DESIGN = $(TRACE_ROOT)eco/dcal_eco1.json

# $(call TRACE_SOURCES,DESIGN) RTL and bench files of a design file
TRACE_SOURCES = $(addprefix $(TRACE_ROOT),$(shell python3 -c "import json; design = json.load(open('$(1)')); \
	print(' '.join(design['files'] + design['bench']['files']))"))

# $(call TRACE_BUILD,DESIGN)
define TRACE_BUILD
	rm -rf $(@D)
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--x-initial unique --x-assign unique -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb \
		-Mdir $(@D) -o bench $(TRACE_CELLS) $(TRACE_SRAM) $(call TRACE_SOURCES,$(1)) $(TRACE_FILES) \
		> $(dir $(@D))build.log 2>&1 || { tail -20 $(dir $(@D))build.log; exit 1; }
endef

# Cell models of the clock cells in the RTL, made by the simulation rules
# in the trace's own folder. The inner make has that rule for the file, so
# ours is left out there.
TRACE_CELLS = build/trace/sim/asap7_cells.v

ifneq ($(BUILD),build/trace)
$(TRACE_CELLS): tools/sim.mk
	$(MAKE) --no-print-directory BUILD=build/trace $@
endif

# Benches of release 1.0 and of ECO 1's patched copy
$(TRACE_DIR)/dcal/obj/bench: $(TRACE_DESIGN) $(wildcard $(TRACE_ROOT)rtl/*.sv $(TRACE_ROOT)model/*.sv $(TRACE_ROOT)tb/*.sv) \
		$(TRACE_SRAM) $(TRACE_CELLS) $(TRACE_FILES)
	$(call TRACE_BUILD,$(TRACE_DESIGN))

$(TRACE_DIR)/dcal_eco1/obj/bench: $(TRACE_ECO1_DESIGN) $(TRACE_ROOT)build/dcal_eco1/src/patched \
		$(TRACE_SRAM) $(TRACE_CELLS) $(TRACE_FILES)
	$(call TRACE_BUILD,$(TRACE_ECO1_DESIGN))

# Every run of both configurations
TRACE_RUNS = python3 scripts/trace_runs.py --jobs $(SIM_THREADS)

$(TRACE_DIR)/digests.txt: $(TRACE_DIR)/dcal/obj/bench $(TRACE_DIR)/dcal_eco1/obj/bench scripts/trace_runs.py
	$(TRACE_RUNS) --logs $(TRACE_DIR)/logs --out $@ \
		--config dcal $(TRACE_DIR)/dcal/obj/bench $(TRACE_DESIGN) \
		--config dcal_eco1 $(TRACE_DIR)/dcal_eco1/obj/bench $(TRACE_ECO1_DESIGN)

bench-trace: $(TRACE_DIR)/digests.txt
	python3 scripts/compare_traces.py $(TRACE_RELEASED) $(TRACE_DIR)/digests.txt

bench-trace-released:
	tests/trace/released_digests.sh

# The comparison must report a run whose stimulus has changed: the
# workload run of release 1.0 with the bench's random streams reseeded
TRACE_WORKLOAD = dcal test=workload,hclk_phase_ns=0.371,hclk_drift_ps=4

bench-trace-test: $(TRACE_DIR)/digests.txt
	$(TRACE_RUNS) --logs $(TRACE_DIR)/seed2 --out $(TRACE_DIR)/seed2.txt --test workload --extra +seed=2 \
		--config dcal $(TRACE_DIR)/dcal/obj/bench $(TRACE_DESIGN)
	grep -v "^$(TRACE_WORKLOAD) " $(TRACE_DIR)/digests.txt | cat - $(TRACE_DIR)/seed2.txt > $(TRACE_DIR)/seed2_all.txt
	! python3 scripts/compare_traces.py $(TRACE_RELEASED) $(TRACE_DIR)/seed2_all.txt > $(TRACE_DIR)/seed2_compare.txt
	grep "^DIFFERS" $(TRACE_DIR)/seed2_compare.txt
	test "$$(grep -c "^DIFFERS" $(TRACE_DIR)/seed2_compare.txt)" = 1
	grep -q "^DIFFERS $(TRACE_WORKLOAD):" $(TRACE_DIR)/seed2_compare.txt
	grep -q "^FAIL 24 runs: 23 same, 1 differ, 0 missing, 0 fail the bench, 0 unparsed lines$$" $(TRACE_DIR)/seed2_compare.txt
	@echo "bench-trace-test: the comparison reports the reseeded workload run as differing"

# Every run of release 1.0's bench and of ECO 1's, the SAT runs included, at
# every core_clk period of the bench's range in steps of 5 ps, as in run B5.
# It takes about 20 minutes with 13 threads, so CI leaves it out.
.PHONY: bench-periods

BENCH_PERIODS = python3 scripts/bench_periods.py --first 550 --last 1500 --step 5 --jobs $(SIM_THREADS)

bench-periods: $(TRACE_DIR)/dcal/obj/bench $(TRACE_DIR)/dcal_eco1/obj/bench scripts/bench_periods.py
	$(BENCH_PERIODS) --logs $(TRACE_DIR)/periods \
		--config dcal $(TRACE_DIR)/dcal/obj/bench $(TRACE_DESIGN) - \
		--config dcal_eco1 $(TRACE_DIR)/dcal_eco1/obj/bench $(TRACE_ECO1_DESIGN) signoff/dcal_eco1.toml \
		> $(TRACE_DIR)/periods.txt; status=$$?; grep -v "runs pass$$" $(TRACE_DIR)/periods.txt; exit $$status

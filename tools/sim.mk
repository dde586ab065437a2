# Simulations of our own: scan shift on the routed netlist and the four-state reset check

.PHONY: scan-sim reset-sim sim-checks-test

VERILATOR   ?= verilator
SIM_THREADS ?= 4
SIM_SEED    ?= 1

SIM_DIR     = $(BUILD)/sim
SCAN_DIR    = $(BUILD)/scan
RESET_DIR   = $(BUILD)/reset
SRAM_MODELS = $(sort $(wildcard model/sram/*.sv))

# $(call POPPY_SIM,TOP,FILES,LOG,PLUSARGS)
POPPY_SIM = $(POPPY) sim -f $(2) --top $(1) --timescale 1ns/1ps --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1

# Cell models
# The kit's models carry the names of its R cells, so the L and SL cells of
# the netlist get renamed copies. Two edits keep the copies usable in
# Verilator, which drops specify blocks: each delayed_ pin copy is tied to its
# pin, and every flop and latch output gets 50 ps because the clock buffers
# have no delay, so a flop on a deep branch would otherwise take the value its
# neighbour has just launched.
SIM_CELL_SOURCES = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS        = $(SIM_DIR)/asap7_cells.v

$(SIM_CELLS): tools/sim.mk
	@mkdir -p $(@D)
	test -f $(SIM_CELL_SOURCES)/asap7sc7p5t_SEQ_RVT_TT_220101.v
	for vt in L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
			-e '/^\twire delayed_/ s/delayed_\([A-Za-z0-9]*\)\([,;]\)/delayed_\1 = \1\2/g' \
			-e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #(0.05) (\1, \2);/' \
			$(SIM_CELL_SOURCES)/asap7sc7p5t_*.v $(SIM_CELL_SOURCES)/empty.v || exit 1; \
	done > $@.new
	mv $@.new $@

# Scan chains
# The placed netlist is the first one written after stitching, so its chains
# are the record of the stitch. The routed netlist must hold the same chains,
# and the shift expects the stitched lengths and inversions.
$(SCAN_DIR)/stitch.txt: $(FINAL)/$(TOP).gds scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(PLACED)/$(TOP).v --report $@.new --order $(SCAN_DIR)/stitch.order \
		--bench $(SCAN_DIR)/stitch.chains || { cat $@.new; exit 1; }
	mv $@.new $@

SCAN_FILES = $(SIM_CELLS) $(SRAM_MODELS) $(FINAL)/$(TOP).v tests/scan/dcal_scan_tb.sv

# Verilator runs the same testbench two-state, from a random start
VERILATOR_FLAGS = --binary --timing --x-initial unique --x-assign unique --timescale 1ns/1ps \
	-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SCAN_VERILATED = $(SCAN_DIR)/verilator/Vdcal_scan_tb

$(SCAN_VERILATED): $(FINAL)/$(TOP).gds $(SIM_CELLS) $(SRAM_MODELS) tests/scan/dcal_scan_tb.sv
	@mkdir -p $(SCAN_DIR)
	rm -rf $(SCAN_DIR)/verilator
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dcal_scan_tb -Mdir $(SCAN_DIR)/verilator $(SCAN_FILES) \
		> $(SCAN_DIR)/verilator.log 2>&1 || { tail -20 $(SCAN_DIR)/verilator.log; exit 1; }

# $(call VERILATED_SCAN,CHAINS,LOG)
VERILATED_SCAN = $(SCAN_VERILATED) +verilator+rand+reset+2 +verilator+seed+$(SIM_SEED) +chains=$(1) > $(2) 2>&1

# Poppy goes first, so that its result stands even where Verilator can't
# build the netlist
$(SCAN_DIR)/poppy.pass: $(SCAN_DIR)/stitch.txt $(SIM_CELLS) $(SRAM_MODELS) tests/scan/dcal_scan_tb.sv
	rm -f $@
	python3 scripts/scan_chains.py $(FINAL)/$(TOP).v --report $(SCAN_DIR)/final.txt \
		--expect $(SCAN_DIR)/stitch.order || { cat $(SCAN_DIR)/final.txt; exit 1; }
	cat $(SCAN_DIR)/final.txt
	printf '%s\n' -nospecify $(SCAN_FILES) > $(SCAN_DIR)/poppy.f
	$(call POPPY_SIM,dcal_scan_tb,$(SCAN_DIR)/poppy.f,$(SCAN_DIR)/poppy.log,+chains=$(SCAN_DIR)/stitch.chains) \
		|| { tail -30 $(SCAN_DIR)/poppy.log; exit 1; }
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/poppy.log
	sed -n "/^chain length/,/^scan shift/p" $(SCAN_DIR)/poppy.log
	touch $@

scan-sim: $(SCAN_DIR)/poppy.pass $(SCAN_VERILATED)
	$(call VERILATED_SCAN,$(SCAN_DIR)/stitch.chains,$(SCAN_DIR)/verilator_run.log) \
		|| { tail -30 $(SCAN_DIR)/verilator_run.log; exit 1; }
	grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/verilator_run.log
	tail -n 2 $(SCAN_DIR)/final.txt
	grep "^scan shift" $(SCAN_DIR)/poppy.log $(SCAN_DIR)/verilator_run.log

# Reset
# RESET_CHECKS adds checkers of a configuration's own, such as the clock-gate
# enables of the low-power revision
RESET_CHECKS ?=
RESET_FILES = $(SIM_CELLS) $(RTL) $(SRAM_MODELS) tests/reset/dcal_reset_tb.sv $(RESET_CHECKS)

reset-sim: $(SIM_CELLS)
	@mkdir -p $(RESET_DIR)
	printf '%s\n' $(RESET_FILES) > $(RESET_DIR)/rtl.f
	$(call POPPY_SIM,dcal_reset_tb,$(RESET_DIR)/rtl.f,$(RESET_DIR)/reset.log) \
		|| { tail -30 $(RESET_DIR)/reset.log; exit 1; }
	grep -q "^RESET PASS" $(RESET_DIR)/reset.log
	sed -n "/^ *output  *samples/,/^reset:/p" $(RESET_DIR)/reset.log

# Both checks must fail on their bad inputs: a netlist with two chain links
# exchanged, a chain table with a wrong length, and an RTL copy with a
# register's reset removed
sim-checks-test: $(SCAN_DIR)/stitch.txt $(SIM_CELLS) $(SCAN_VERILATED)
	python3 scripts/scan_swap.py $(FINAL)/$(TOP).v $(SCAN_DIR)/stitch.order tests/cases/scan_swap.txt \
		$(SCAN_DIR)/swapped.v
	! python3 scripts/scan_chains.py $(SCAN_DIR)/swapped.v --report $(SCAN_DIR)/swapped.txt \
		--expect $(SCAN_DIR)/stitch.order
	grep -q "^FAIL chain 5 runs from scan_in\[9\]" $(SCAN_DIR)/swapped.txt
	printf '%s\n' -nospecify $(filter-out $(FINAL)/$(TOP).v,$(SCAN_FILES)) $(SCAN_DIR)/swapped.v > $(SCAN_DIR)/swapped.f
	! $(call POPPY_SIM,dcal_scan_tb,$(SCAN_DIR)/swapped.f,$(SCAN_DIR)/swapped.log,+chains=$(SCAN_DIR)/stitch.chains)
	grep -Eq "^ +5 .*FAIL$$" $(SCAN_DIR)/swapped.log
	grep -Eq "^ +9 .*FAIL$$" $(SCAN_DIR)/swapped.log

	awk 'NR == FNR { if ($$1 ~ /^[0-9]+$$/) delta[$$1] = $$2; next } ($$1 in delta) { $$2 += delta[$$1] } 1' \
		tests/cases/scan_wrong_length.txt $(SCAN_DIR)/stitch.chains > $(SCAN_DIR)/wrong_length.chains
	printf '%s\n' -nospecify $(SCAN_FILES) > $(SCAN_DIR)/poppy.f
	! $(call POPPY_SIM,dcal_scan_tb,$(SCAN_DIR)/poppy.f,$(SCAN_DIR)/wrong_length.log,+chains=$(SCAN_DIR)/wrong_length.chains)
	grep -Eq "^ +3 .*FAIL$$" $(SCAN_DIR)/wrong_length.log
	! $(call VERILATED_SCAN,$(SCAN_DIR)/wrong_length.chains,$(SCAN_DIR)/wrong_length_verilator.log)
	grep -Eq "^ +3 .*FAIL$$" $(SCAN_DIR)/wrong_length_verilator.log

	rm -rf $(RESET_DIR)/bad
	mkdir -p $(RESET_DIR)/bad/rtl
	cp $(RTL) $(RESET_DIR)/bad/rtl/
	patch -s -d $(RESET_DIR)/bad -p1 < tests/cases/ahb_hrdata_no_reset.patch
	printf '%s\n' $(patsubst rtl/%,$(RESET_DIR)/bad/rtl/%,$(RESET_FILES)) > $(RESET_DIR)/bad.f
	! $(call POPPY_SIM,dcal_reset_tb,$(RESET_DIR)/bad.f,$(RESET_DIR)/bad.log)
	grep -Eq "^ +hrdata .*FAIL" $(RESET_DIR)/bad.log
	@echo "sim-checks-test: each check fails on its bad inputs"

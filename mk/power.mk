# Bump feed points, drop maps, Vt mix and starting utilization

.PHONY: bumps ir-map vt-util vt-util-test units

POWER_SETTINGS = signoff/$(TOP)_power.toml
SIGNOFF_DIR   ?= build/signoff/$(TOP)

# Package bump array over the block, first VDD bump from the die's lower
# left corner in um
BUMP_FIRST_VDD = 10 10
BUMP_PITCH     = 40
BUMP_PAD       = 16

# Supply at the typical corner and the drop limit, for the maps' colours
IR_VDD       = 0.7
IR_LIMIT_PCT = 2.0

# The feed points follow the routed M9 straps, so they are made again after
# every change of the grid and committed with their generator
bumps: $(FINAL)/$(TOP).gds
	python3 scripts/bumps.py --def $(FINAL)/$(TOP).def --out $(POWER_SETTINGS) \
		--first-vdd $(BUMP_FIRST_VDD) --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
		--window stream_start_ns stream_end_ns

# Drop maps from the sign-off run's IR results
ir-map: doc/pictures/$(TOP)_ir_VDD.png doc/pictures/$(TOP)_ir_VSS.png

doc/pictures/$(TOP)_ir_%.png: $(SIGNOFF_DIR)/ir/%.voltage.csv $(FINAL)/$(TOP).gds scripts/ir_map.py
	@mkdir -p $(@D)
	python3 scripts/ir_map.py --voltages $< --net $* $(if $(filter VSS,$*),--ground) \
		--vdd $(IR_VDD) --limit-pct $(IR_LIMIT_PCT) --def $(FINAL)/$(TOP).def \
		--sources $(POWER_SETTINGS) --out $@

# SLVT share of the routed cells and starting utilization
vt-util: $(FINAL)/$(TOP).gds
	python3 scripts/vt_util.py --def $(FINAL)/$(TOP).def --netlist $(NETLIST) --report $(FINAL)/vt_util.txt

# The check must refuse a design with too many SLVT cells
vt-util-test:
	@mkdir -p $(BUILD)
	! python3 scripts/vt_util.py --def tests/cases/vt_heavy.def --netlist tests/cases/vt_heavy.v \
		--report $(BUILD)/vt_heavy.txt
	grep -q "^FAIL SLVT" $(BUILD)/vt_heavy.txt

# Cells, area and power of each unit: the synthesized netlist, and the
# routed one with the sign-off run's power of each instance
UNIT_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

units: $(FINAL)/$(TOP).gds
	python3 scripts/unit_area.py --netlist $(NETLIST) --liberty $(UNIT_LIBS) --report $(BUILD)/units_synth.txt
	python3 scripts/unit_area.py --netlist $(FINAL)/$(TOP).v --liberty $(UNIT_LIBS) \
		--power $(SIGNOFF_DIR)/power/instances.tsv --report $(BUILD)/units_final.txt

# Power of each unit by kind, from the sign-off run's power of each
# instance: clock tree, register clock pins, other sequential,
# combinational, leakage and macros. The clock-pin part comes from a second
# analysis of the same database in which only the clock nets toggle, made
# again on every call. The register groups are those that the low-power
# revision gates.
.PHONY: power-kinds power-loads

POWER_KINDS_DIR = $(BUILD)/power
POWER_TT_LIBS   = $(foreach vt,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))
POWER_LIMITS   ?= signoff/$(TOP).limits.toml
POWER_GROUPS = \
	--group "coefficient shadow set=u_coef_bank.shadow_tap*,u_coef_bank.shadow_ofs*" \
	--group "coefficient active set=u_coef_bank.active_tap*,u_coef_bank.active_ofs*" \
	--group "LMS product pipeline=u_lms.booth_*,u_lms.window*,u_lms.part_sum*,u_lms.part_carry*,u_lms.part_neg*" \
	--group "LMS sums=u_lms.tap_low*,u_lms.tap_carry*,u_lms.tap_high*,u_lms.ofs_sum*" \
	--group "capture counters=u_capture.count*,u_capture.word*" \
	--group "register file=u_regs.cfg_*,u_regs.pass_count*,u_regs.swap_count*,u_regs.rsp_error*,u_regs.rsp_rdata*"

power-kinds: $(FINAL)/$(TOP).gds
	@mkdir -p $(POWER_KINDS_DIR)
	test $(words $(POWER_TT_LIBS)) -eq 15
	rm -f $(POWER_KINDS_DIR)/held.tsv
	python3 scripts/power_kinds.py --netlist $(FINAL)/$(TOP).v \
		--liberty $(POWER_TT_LIBS) $(SIGNOFF_DIR)/power/macro0.lib $(SIGNOFF_DIR)/power/macro1.lib \
		--power $(SIGNOFF_DIR)/power/instances.tsv --clock-ports core_clk hclk scan_clk \
		--held $(POWER_KINDS_DIR)/held.tsv --odb $(SIGNOFF_DIR)/layout/final.odb \
		--spef $(SIGNOFF_DIR)/parasitics/TT.spef --sdc $(SIGNOFF_DIR)/power/ports.sdc \
		--activity $(SIGNOFF_DIR)/activity/activity.tcl --threads $(SIM_THREADS) --limits $(POWER_LIMITS) \
		$(POWER_GROUPS) --report $(POWER_KINDS_DIR)/kinds.txt
	sed -n '/^unit/,/^total/p' $(POWER_KINDS_DIR)/kinds.txt

# Load cycles of each register group in the workload's power window, on
# release 1.1's RTL with its testbench and the counter bound in
LOADS_DIR   = build/dcal_eco1/loads
LOADS_FILES = $(shell python3 -c "import json; d = json.load(open('eco/dcal_eco1.json')); print(' '.join(d['files'] + d['bench']['files']))")
LOADS_RUN   = +test=workload +hclk_phase_ns=0.371 +hclk_drift_ps=4

power-loads: build/dcal_eco1/src/patched $(SIM_CELLS) $(SRAM_MODELS) tests/power/dcal_group_loads.sv
	rm -rf $(LOADS_DIR)
	@mkdir -p $(LOADS_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		-j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module dcal_tb -Mdir $(LOADS_DIR)/obj -o bench \
		$(SIM_CELLS) $(SRAM_MODELS) $(LOADS_FILES) tests/power/dcal_group_loads.sv > $(LOADS_DIR)/build.log 2>&1 \
		|| { tail -20 $(LOADS_DIR)/build.log; exit 1; }
	$(LOADS_DIR)/obj/bench $(LOADS_RUN) +power_start_ns=10404 +power_end_ns=19474 > $(LOADS_DIR)/run.log 2>&1
	grep -q "^BENCH PASS" $(LOADS_DIR)/run.log
	sed -n '/^group loads from/,/^- S i m/{/^- S i m/d;p}' $(LOADS_DIR)/run.log | tee $(LOADS_DIR)/loads.txt
	! grep -q FAIL $(LOADS_DIR)/loads.txt

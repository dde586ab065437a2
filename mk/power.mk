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

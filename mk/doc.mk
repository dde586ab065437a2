# Tables of the documents that come from the routed design. They are
# committed with their generator, and DOC_RUN names the run in their heading.

.PHONY: pin-map east-sheet

DOC_RUN ?= local

pin-map: $(FINAL)/$(TOP).gds
	python3 scripts/pin_map.py --def $(FINAL)/$(TOP).def --run $(DOC_RUN) --out doc/pins.rst

# Figures of the east interface data sheet: our clock report and the
# sign-off run's timing of the lane ports, at SS and FF
EAST_FIGURES ?= doc/east_figures.rst

east-sheet:
	python3 scripts/east_sheet.py --clocks-ss $(CLOCK_REPORTS)/SS.txt --clocks-ff $(CLOCK_REPORTS)/FF.txt \
		--timing-ss $(SIGNOFF_DIR)/timing/func/SS/sta.tsv --timing-ff $(SIGNOFF_DIR)/timing/func/FF/sta.tsv \
		--period-ps $(or $(DCAL_CORE_PERIOD_PS),1000) --run $(DOC_RUN) --out $(EAST_FIGURES)

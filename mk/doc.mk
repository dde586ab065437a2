# Tables of the documents that come from the routed design. They are
# committed with their generator, and DOC_RUN names the run in their heading.

.PHONY: pin-map

DOC_RUN ?= local

pin-map: $(FINAL)/$(TOP).gds
	python3 scripts/pin_map.py --def $(FINAL)/$(TOP).def --run $(DOC_RUN) --out doc/pins.rst

# Low-power revision: release 1.1's function with clock gates on the register
# groups that hold between updates, laid out afresh at 1.0 GHz
#
# The revision's sources are the patched copy that ECO 1 makes, with the
# clock-gating patch applied on top in a folder of their own, so that the
# released builds stay as they are.

.PHONY: dcal_lp-src

LP_BUILD   = build/dcal_lp
LP_SRC     = $(LP_BUILD)/src
LP_PATCHES = $(wildcard eco/lp_rtl.patch)
LP_DESIGN  = eco/dcal_lp.json
LP_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['files']))")

# Sources
dcal_lp-src: $(LP_SRC)/patched

$(LP_SRC)/patched: build/dcal_eco1/src/patched $(LP_PATCHES)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r build/dcal_eco1/src/rtl build/dcal_eco1/src/model build/dcal_eco1/src/tb $(LP_SRC)/
	for patch in $(LP_PATCHES); do \
		patch -s -d $(LP_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

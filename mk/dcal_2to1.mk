# 2:1 derivative: the low-power revision's function with the core reset's
# lane hold, laid out afresh in an outline of 207.36 x 103.68 um
#
# The derivative's sources are the low-power revision's patched copy, with
# the derivative's own RTL and bench patches applied on top in a folder of
# their own, so that the released builds stay as they are.

.PHONY: dcal_2to1-src

D21_BUILD   = build/dcal_2to1
D21_SRC     = $(D21_BUILD)/src
D21_PATCHES = $(wildcard eco/2to1_rtl.patch eco/2to1_bench.patch)
D21_DESIGN  = eco/dcal_2to1.json
D21_RTL     = $(shell python3 -c "import json; print(' '.join(json.load(open('$(D21_DESIGN)'))['files']))")

# Sources
dcal_2to1-src: $(D21_SRC)/patched

$(D21_SRC)/patched: build/dcal_lp/src/patched $(D21_PATCHES)
	rm -rf $(D21_SRC)
	mkdir -p $(D21_SRC)
	cp -r build/dcal_lp/src/rtl build/dcal_lp/src/model build/dcal_lp/src/tb $(D21_SRC)/
	for patch in $(D21_PATCHES); do \
		patch -s -d $(D21_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

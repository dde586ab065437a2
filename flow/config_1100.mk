# Layout settings of the 1.1 GHz speed grade. Run G1 met every target of
# the grade with the settings of release 1.0, so the grade changes none of
# them; a change for the grade alone goes below, with the report that asked
# for it.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Layout settings of the low-power revision. Runs LP1 and LP2 met every
# target with the settings of release 1.0, clock gates included, so the
# revision changes none of them; a change for the revision alone goes below,
# with the report that asked for it.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

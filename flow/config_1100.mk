# Layout settings of the 1.1 GHz speed grade: those of release 1.0, and the
# changes below, each with the report that asked for it

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

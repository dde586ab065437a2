include tools/sim.mk

# ----------------------------------------------------------------------------
# fourstate.mk    Simulator command of the four-state reset run
# ----------------------------------------------------------------------------

ifndef FOURSTATE_TOOLS_MK
FOURSTATE_TOOLS_MK := 1

include tools/tools.mk

SIM_THREADS ?= 4

# $(call simulate,TOP,FILES,PLUSARGS,LOG)
# Every register starts at X, the simulator's default. The exit status
# follows $fatal and $error.
simulate = $(MEASURE) -o $(4).usage \
	poppy sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	$(2) $(3) > $(4) 2>&1

endif

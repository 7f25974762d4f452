# ----------------------------------------------------------------------------
# tools.mk    Tool commands and the recipes that call them
# ----------------------------------------------------------------------------

ifndef TOOLS_MK
TOOLS_MK := 1

FLOW_THREADS ?= 8
FLOW_VT      ?= L
FLOW_CPUS    ?=
MEASURE      := /usr/bin/time -f "wall %e s, peak %M kB"

# ---------------------------------------------------------------- Synthesis
# $(call synthesize,TOP,RESET,SDC,FILES,OUT)
synthesize = $(MEASURE) -o $(5)/usage.txt \
	gatesyn tools/synth.tcl top=$(1) reset=$(2) sdc=$(3) "files=$(4)" out=$(5) \
	threads=$(FLOW_THREADS) "vt=$(FLOW_VT)" > $(5)/synth.log 2>&1 \
	|| { tail -20 $(5)/synth.log; exit 1; }

# ---------------------------------------------------------------- Layout
# FLOW_CPUS, a list such as 9-14, pins the router to those cores.
PIN := $(if $(strip $(FLOW_CPUS)),taskset -c $(FLOW_CPUS))

# Steps that take laypnr's own commands stand in tools/hooks (flow/hooks.tcl);
# every layout stage counts them among its inputs.
FLOW_HOOKS_IN := flow/hooks.tcl $(sort $(wildcard tools/hooks/*.tcl))

# $(call layout,SCRIPT,OUT,LOG,NETLIST)
layout = FLOW_HOOKS=tools/hooks FLOW_OUT=$(2) FLOW_NETLIST=$(4) FLOW_THREADS=$(FLOW_THREADS) FLOW_VT='$(FLOW_VT)' \
	$(MEASURE) -o $(3).usage $(PIN) laypnr -exit $(1) > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

endif

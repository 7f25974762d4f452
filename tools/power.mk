# ----------------------------------------------------------------------------
# power.mk    Simulator and router commands of the power runs
# ----------------------------------------------------------------------------

ifndef POWER_TOOLS_MK
POWER_TOOLS_MK := 1

include tools/tools.mk

POWER_THREADS ?= 4
POWER_SEED    ?= 1
POWER_TIMEOUT ?= 1800

# ---------------------------------------------------------------- Simulation
# $(call power_build,TOP,FILES,OBJ,LOG)
# poppy verilate writes SAIF itself with --trace-saif. The netlists' own nets
# (_01234_) begin with an underscore, which a trace leaves out unless
# --trace-underscore is given. SAIF_BENCH names the testbench into which
# flow/power/saif_dump.sv binds.
power_build = $(MEASURE) -o $(4).usage \
	poppy verilate --binary --timing -j $(POWER_THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style --trace-saif --trace-underscore \
	--top-module $(1) -DSAIF_BENCH=$(1) --Mdir $(3) $(2) > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }

# $(call power_simulate,BINARY,PLUSARGS,LOG)
# Registers start from random values, which the benches' resets clear.
# poppy's $urandom draws other values than Verilator's, so ffe_tb's workload
# runs 5,534 cycles (4,915.1 ns) here, against 5,314 cycles of its RTL under
# Verilator and the 4,700.2 ns that sign-off reports.
power_simulate = status=0; $(MEASURE) -o $(3).usage timeout $(POWER_TIMEOUT) \
	$(1) +verilator+rand+reset+2 +verilator+seed+$(POWER_SEED) $(2) > $(3) 2>&1 || status=$$?; \
	tail -6 $(3); exit $$status

# ---------------------------------------------------------------- Power
# $(call power_session,SCRIPT,LOG) runs an OpenROAD script in laypnr, whose
# flat timing through both levels takes under a minute.
power_session = $(MEASURE) -o $(2).usage laypnr -exit $(1) > $(2) 2>&1 \
	|| { grep -v '^read ' $(2) | tail -20; exit 1; }

endif

# ----------------------------------------------------------------------------
# power_bench.mk    Simulator runs of the full-swing power bench
# ----------------------------------------------------------------------------

ifndef POWER_BENCH_MK
POWER_BENCH_MK := 1

include tools/tools.mk

.PHONY: power-bench power-bench-rtl power-bench-verilator power-bench-zero-tap

POWER_TB_BUILD    ?= build/power_tb
POWER_TB_SEED     ?= 1
POWER_TB_CYCLES   ?= 5000
POWER_TB_ZERO_TAP ?= 9
POWER_TB_ARGS     ?=
POWER_TB_THREADS  ?= 4
POWER_TB_TIMEOUT  ?= 900
POWER_TB_RTL      ?= $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_top.json"))["files"])')
POWER_TB_FILES     = $(POWER_TB_RTL) tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v \
                     tb/models/icg_cell.v tb/ffe_power_tb.sv
POWER_TB_PLUSARGS  = +seed=$(POWER_TB_SEED) +cycles=$(POWER_TB_CYCLES) $(POWER_TB_ARGS)

# ---------------------------------------------------------------- RTL, simulator
# The bridge's never-reset flops start from random two-state values, as
# they power up in silicon; left at X they never hand over a ring access.
# Every other register starts at X.
# $(call power_tb_poppy,LOG,PLUSARGS)
power_tb_poppy = mkdir -p $(POWER_TB_BUILD) && printf '%s\n' $(POWER_TB_FILES) > $(POWER_TB_BUILD)/rtl.f && \
	$(MEASURE) -o $(1).usage timeout $(POWER_TB_TIMEOUT) \
	poppy sim -f $(POWER_TB_BUILD)/rtl.f --top ffe_power_tb --timescale 1ns/1ps --seed $(POWER_TB_SEED) \
	--two-state=random:$(POWER_TB_SEED) --two-state-module ffe_ring_bridge \
	--threads $(POWER_TB_THREADS) --build-threads $(POWER_TB_THREADS) $(2) > $(1) 2>&1

power-bench-rtl:
	status=0; $(call power_tb_poppy,$(POWER_TB_BUILD)/rtl.log,$(POWER_TB_PLUSARGS)) || status=$$?; \
		grep '^power_tb: ' $(POWER_TB_BUILD)/rtl.log | tail -6; \
		echo "exit $$status, $$(cat $(POWER_TB_BUILD)/rtl.log.usage)"; \
		test $$status -eq 0 && grep -q '^power_tb: PASS ' $(POWER_TB_BUILD)/rtl.log

# ---------------------------------------------------------------- RTL, Verilator
# Registers start from random values, as on a routed netlist.
power-bench-verilator:
	mkdir -p $(POWER_TB_BUILD)
	$(MEASURE) -o $(POWER_TB_BUILD)/verilate.usage \
		verilator --binary --timing -j $(POWER_TB_THREADS) --timescale 1ns/1ps \
		--x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
		--top-module ffe_power_tb --Mdir $(POWER_TB_BUILD)/obj $(POWER_TB_FILES) \
		> $(POWER_TB_BUILD)/verilate.log 2>&1 || { tail -20 $(POWER_TB_BUILD)/verilate.log; exit 1; }
	status=0; $(MEASURE) -o $(POWER_TB_BUILD)/verilator.log.usage timeout $(POWER_TB_TIMEOUT) \
		$(POWER_TB_BUILD)/obj/Vffe_power_tb +verilator+seed+$(POWER_TB_SEED) +verilator+rand+reset+2 \
		$(POWER_TB_PLUSARGS) > $(POWER_TB_BUILD)/verilator.log 2>&1 || status=$$?; \
		grep '^power_tb: ' $(POWER_TB_BUILD)/verilator.log | tail -6; \
		echo "exit $$status, build $$(cat $(POWER_TB_BUILD)/verilate.usage), run $$(cat $(POWER_TB_BUILD)/verilator.log.usage)"; \
		test $$status -eq 0 && grep -q '^power_tb: PASS ' $(POWER_TB_BUILD)/verilator.log

# ---------------------------------------------------------------- Bad input
# One tap left at 0 must fail the bench; the target passes only if it does.
power-bench-zero-tap:
	status=0; $(call power_tb_poppy,$(POWER_TB_BUILD)/zero_tap.log,$(POWER_TB_PLUSARGS) +zero_tap=$(POWER_TB_ZERO_TAP)) \
		|| status=$$?; \
		grep '^power_tb: ' $(POWER_TB_BUILD)/zero_tap.log | tail -6; \
		echo "exit $$status"; \
		test $$status -ne 0 && grep -q '^power_tb: FAIL ' $(POWER_TB_BUILD)/zero_tap.log \
		&& grep -qE '^power_tb: error: active tap $(POWER_TB_ZERO_TAP) \(c\(-?[0-9]+\)\) is 0$$' $(POWER_TB_BUILD)/zero_tap.log

power-bench: power-bench-rtl power-bench-verilator power-bench-zero-tap

endif

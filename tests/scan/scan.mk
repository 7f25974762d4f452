# ----------------------------------------------------------------------------
# scan.mk    Scan flush of routed netlists
# ----------------------------------------------------------------------------

ifndef SCAN_MK
SCAN_MK := 1

include tools/tools.mk
ifndef TILE_BUILD
include flow/tile.mk
endif

.PHONY: scan-tile scan-top

PYTHON       ?= python3
SCAN_BUILD   := build/scan
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1
SCAN_TIMEOUT ?= 600

# The bench runs for well under a second, so its C++ is left unoptimised,
# which halves the build.
SCAN_CXX_OPT ?= OPT_FAST=-O0 OPT_SLOW=-O0

# ---------------------------------------------------------------- Cell functions
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS    := $(foreach flavor,LVT RVT SLVT, \
                  $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_*_$(flavor)_TT_nldm_2*.lib*))

# ---------------------------------------------------------------- Flush
# $(call scan_flush,NAME,NETLIST,DEF,BLOCKS,HOLDS,MODELS)
# BLOCKS are the netlists of hardened blocks that NETLIST instantiates, HOLDS
# the inputs held during the test (NAME=VALUE), MODELS hand-written models
# that replace generated ones. The netlist and DEF are copied first, so that
# a layout run that rewrites them cannot mix two versions into one result.
# A tracing error still lets the simulation run, and fails the target after it.
define scan_flush
	rm -rf $(SCAN_BUILD)/$(1) && mkdir -p $(SCAN_BUILD)/$(1)
	cp $(2) $(SCAN_BUILD)/$(1)/design.v
	$(if $(3),cp $(3) $(SCAN_BUILD)/$(1)/design.def)
	$(PYTHON) tests/scan/cell_models.py --netlist $(SCAN_BUILD)/$(1)/design.v $(4) \
		--liberty $(SCAN_LIBS) --model $(6) $(4) \
		--out $(SCAN_BUILD)/$(1)/cells.v --summary $(SCAN_BUILD)/$(1)/cells.json
	{ $(PYTHON) tests/scan/trace_chains.py --netlist $(SCAN_BUILD)/$(1)/design.v \
		$(if $(3),--def $(SCAN_BUILD)/$(1)/design.def) $(if $(4),--block $(4)) --hold $(5) \
		--cells $(SCAN_BUILD)/$(1)/cells.json --header $(SCAN_BUILD)/$(1)/scan_dut.svh \
		--report $(SCAN_BUILD)/$(1)/chains.json || touch $(SCAN_BUILD)/$(1)/trace.failed; } \
		| tee $(SCAN_BUILD)/$(1)/trace.log
	test -s $(SCAN_BUILD)/$(1)/scan_dut.svh
	$(MEASURE) -o $(SCAN_BUILD)/$(1)/verilate.usage \
		verilator --binary --timing -j $(SCAN_THREADS) --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style --top-module scan_tb -MAKEFLAGS "$(SCAN_CXX_OPT)" \
		--Mdir $(SCAN_BUILD)/$(1)/obj -I$(SCAN_BUILD)/$(1) \
		$(SCAN_BUILD)/$(1)/cells.v $(6) $(4) $(SCAN_BUILD)/$(1)/design.v tests/scan/scan_tb.sv \
		> $(SCAN_BUILD)/$(1)/verilate.log 2>&1 || { tail -20 $(SCAN_BUILD)/$(1)/verilate.log; exit 1; }
	status=0; timeout $(SCAN_TIMEOUT) $(SCAN_BUILD)/$(1)/obj/Vscan_tb +verilator+seed+$(SCAN_SEED) \
		+verilator+rand+reset+2 > $(SCAN_BUILD)/$(1)/flush.log 2>&1 || status=$$?; \
		cat $(SCAN_BUILD)/$(1)/flush.log; exit $$status
	grep -qE '^scan: [1-9][0-9]* passed, 0 failed$$' $(SCAN_BUILD)/$(1)/flush.log
	@if [ -e $(SCAN_BUILD)/$(1)/trace.failed ]; then \
		echo "scan: $(1) chains traced with errors"; exit 1; fi
	@echo "scan: $(1) passed; build $$(cat $(SCAN_BUILD)/$(1)/verilate.usage)"
endef

# ---------------------------------------------------------------- Tile
SCAN_TILE_NETLIST ?= $(TILE_BUILD)/final.v
SCAN_TILE_DEF     ?= $(TILE_BUILD)/final.def

scan-tile: final-tile
	$(call scan_flush,tile,$(SCAN_TILE_NETLIST),$(SCAN_TILE_DEF),,scan_mode=1,tb/models/icg_cell.v)

# ---------------------------------------------------------------- Top
# The tile's routed netlist stands in each tile instance, so that each top
# chain is traced through its tile chain. The SRAMs take their models.
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_TOP_DEF     ?= $(TOP_BUILD)/final.def

scan-top: final-top
	$(call scan_flush,top,$(SCAN_TOP_NETLIST),$(SCAN_TOP_DEF),$(SCAN_TILE_NETLIST),scan_mode=1, \
		tb/models/icg_cell.v tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v)

endif

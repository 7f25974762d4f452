# ----------------------------------------------------------------------------
# skew.mk    Main clock spread through the top and the tiles
# ----------------------------------------------------------------------------

ifndef SKEW_MK
SKEW_MK := 1

ifndef TILE_BUILD
include flow/tile.mk
endif

.PHONY: check-skew check-flat

SKEW_BUILD        := build/skew
SKEW_LEVEL        ?= top
SKEW_LIMIT_PS     ?= 100
SKEW_TILE_NETLIST ?= build/tile/final.v
SKEW_TILE_DEF     ?= build/tile/final.def
SKEW_TOP_NETLIST  ?= build/top/final.v
SKEW_TOP_DEF      ?= build/top/final.def
SKEW_TILE_LEF     ?= build/tile/views/ffe_tile.lef
SKEW_MACRO_LEFS   := $(SKEW_TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                     $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef

SKEW_INPUTS := $(SKEW_TILE_NETLIST) $(SKEW_TILE_DEF)
ifeq ($(SKEW_LEVEL),top)
SKEW_INPUTS += $(SKEW_TOP_NETLIST) $(SKEW_TOP_DEF) $(SKEW_TILE_LEF)
endif

# ---------------------------------------------------------------- Parasitics
# $(call skew_extract,NAME,DEF,MACRO_LEFS)
skew_extract = $(call stage,$(SKEW_BUILD)/$(1)_spef,$(2) $(3) flow/extract_spef.tcl, \
	$(SKEW_BUILD)/$(1).spef, \
	SPEF_DEF=$(2) SPEF_OUT=$(SKEW_BUILD)/$(1).spef SPEF_MACRO_LEFS='$(3)' \
	$(MEASURE) -o $(SKEW_BUILD)/$(1)_spef.usage openroad -no_splash -exit flow/extract_spef.tcl \
	> $(SKEW_BUILD)/$(1)_spef.log 2>&1 || { tail -20 $(SKEW_BUILD)/$(1)_spef.log; exit 1; })

# ---------------------------------------------------------------- Check
# The routed top is needed unless SKEW_LEVEL=tile, which checks the tile
# alone.
check-skew:
	@for file in $(SKEW_INPUTS); do \
		test -s $$file || { echo "check-skew: $$file is missing (SKEW_LEVEL=tile checks the tile alone)"; exit 1; }; \
	done
	@mkdir -p $(SKEW_BUILD)
	$(call skew_extract,tile,$(SKEW_TILE_DEF),)
	$(if $(filter top,$(SKEW_LEVEL)),$(call skew_extract,top,$(SKEW_TOP_DEF),$(SKEW_MACRO_LEFS)))
	SKEW_LEVEL=$(SKEW_LEVEL) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) SKEW_OUT=$(SKEW_BUILD) \
	SKEW_TILE_NETLIST=$(SKEW_TILE_NETLIST) SKEW_TILE_SPEF=$(SKEW_BUILD)/tile.spef \
	SKEW_TOP_NETLIST=$(SKEW_TOP_NETLIST) SKEW_TOP_SPEF=$(SKEW_BUILD)/top.spef \
	$(MEASURE) -o $(SKEW_BUILD)/check_$(SKEW_LEVEL).usage sta -no_splash -exit tests/check_skew.tcl \
		> $(SKEW_BUILD)/check_$(SKEW_LEVEL).log 2>&1 \
		|| { grep -v '^Warning' $(SKEW_BUILD)/check_$(SKEW_LEVEL).log | tail -40; exit 1; }
	@cat $(SKEW_BUILD)/skew_$(SKEW_LEVEL).rpt
	@echo "check-skew: $(SKEW_LEVEL) passed; $$(cat $(SKEW_BUILD)/check_$(SKEW_LEVEL).usage)"

# ---------------------------------------------------------------- Flat timing
# Setup at SS and hold at SS and FF through both levels, each tile with its
# own parasitics.
check-flat:
	@for file in $(SKEW_INPUTS); do \
		test -s $$file || { echo "check-flat: $$file is missing (SKEW_LEVEL=tile checks the tile alone)"; exit 1; }; \
	done
	@mkdir -p $(SKEW_BUILD)
	$(call skew_extract,tile,$(SKEW_TILE_DEF),)
	$(if $(filter top,$(SKEW_LEVEL)),$(call skew_extract,top,$(SKEW_TOP_DEF),$(SKEW_MACRO_LEFS)))
	FLAT_LEVEL=$(SKEW_LEVEL) FLAT_OUT=$(SKEW_BUILD) \
	FLAT_TILE_NETLIST=$(SKEW_TILE_NETLIST) FLAT_TILE_SPEF=$(SKEW_BUILD)/tile.spef \
	FLAT_TOP_NETLIST=$(SKEW_TOP_NETLIST) FLAT_TOP_SPEF=$(SKEW_BUILD)/top.spef \
	$(MEASURE) -o $(SKEW_BUILD)/flat_$(SKEW_LEVEL).usage sta -no_splash -exit tests/check_flat_timing.tcl \
		> $(SKEW_BUILD)/flat_$(SKEW_LEVEL).log 2>&1 \
		|| { grep -v '^Warning' $(SKEW_BUILD)/flat_$(SKEW_LEVEL).log | tail -20; exit 1; }
	@cat $(SKEW_BUILD)/flat_$(SKEW_LEVEL).rpt

endif

# ----------------------------------------------------------------------------
# power.mk    Gate-level activity and power of the routed block
# ----------------------------------------------------------------------------

ifndef POWER_MK
POWER_MK := 1

include tools/power.mk

.PHONY: power-workload power-second

PYTHON      ?= python3
POWER_BUILD ?= build/power

# ---------------------------------------------------------------- Layout
# The routed netlists and DEFs are read as they stand. Nothing here builds
# them: a missing file stops the run.
POWER_TOP_NETLIST  ?= build/top/final.v
POWER_TILE_NETLIST ?= build/tile/final.v
POWER_TOP_DEF      ?= build/top/final.def
POWER_TILE_DEF     ?= build/tile/final.def
POWER_TILE_LEF     ?= build/tile/views/ffe_tile.lef
POWER_ROUTED       := $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TOP_DEF) $(POWER_TILE_DEF) $(POWER_TILE_LEF)

$(POWER_ROUTED):
	@echo "power: $@ is missing; make final-tile, views-tile and final-top write it"; exit 1

# ---------------------------------------------------------------- Parasitics
# Each level is extracted from its DEF as for the flat timing checks
# (flow/extract_spef.tcl). On release 1.1 these parasitics gave the
# block's power within 0.1% of sign-off's, where the hand-off SPEF read
# 1.3% over it.
POWER_TOP_SPEF  ?= $(POWER_BUILD)/top.spef
POWER_TILE_SPEF ?= $(POWER_BUILD)/tile.spef
POWER_LAYOUT    := $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF)

# $(call power_extract,DEF,MACRO_LEFS,SPEF)
power_extract = mkdir -p $(dir $(3)) && SPEF_DEF=$(1) SPEF_OUT=$(3) SPEF_MACRO_LEFS='$(2)' \
	$(MEASURE) -o $(3).usage openroad -no_splash -exit flow/extract_spef.tcl > $(3).log 2>&1 \
	|| { tail -20 $(3).log; exit 1; }

$(POWER_BUILD)/tile.spef: $(POWER_TILE_DEF) flow/extract_spef.tcl
	$(call power_extract,$(POWER_TILE_DEF),,$@)

$(POWER_BUILD)/top.spef: $(POWER_TOP_DEF) $(POWER_TILE_LEF) flow/extract_spef.tcl
	$(call power_extract,$(POWER_TOP_DEF),$(POWER_TILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
		$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef,$@)

# ---------------------------------------------------------------- Cell models
POWER_LIB_DIR     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBS        := $(foreach flavor,LVT RVT SLVT, \
                       $(wildcard $(POWER_LIB_DIR)/asap7sc7p5t_*_$(flavor)_TT_nldm_2*.lib*))
POWER_SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v
POWER_TOP_MODELS  := tb/models/icg_cell.v $(POWER_SRAM_MODELS)
POWER_SCRIPTS     := flow/power.mk tools/power.mk tests/scan/cell_models.py flow/power/saif_dump.sv

# ---------------------------------------------------------------- Activity
# $(call power_activity,DIR,BENCH,NETLISTS,MODELS,BENCH_FILES,PLUSARGS,PASS)
# The netlists run with cell models from the Liberty functions, except for
# the cells that the hand-written MODELS or the netlists themselves define.
# PASS matches the line by which the bench tells that it passed.
define power_activity
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) tests/scan/cell_models.py --netlist $(3) --liberty $(POWER_LIBS) --model $(4) $(3) \
		--out $(1)/cells.v --summary $(1)/cells.json | tee $(1)/cells.log
	$(call power_build,$(2),$(1)/cells.v $(4) $(3) $(5),$(1)/obj,$(1)/build.log)
	$(call power_simulate,$(1)/obj/V$(2),$(6),$(1)/sim.log)
	@grep -q '$(7)' $(1)/sim.log || { echo "power: $(2) failed on the netlist ($(1)/sim.log)"; exit 1; }
	@test -s $(1)/activity.saif || { echo "power: $(2) wrote no activity"; exit 1; }
	@echo "power: $(2) $(6): $$(grep -m1 DURATION $(1)/activity.saif); sim $$(cat $(1)/sim.log.usage)"
endef

# ---------------------------------------------------------------- Power
# $(call power_report,DIR,LEVEL,SAIF,SCOPE)
define power_report
	@mkdir -p $(1)
	POWER_LEVEL=$(2) POWER_OUT=$(1) POWER_SAIF=$(3) POWER_SCOPE=$(4) \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) \
	$(call power_session,flow/power/power.tcl,$(1)/session.log)
	@grep -m1 '^power: .* pins annotated' $(1)/session.log
	@grep '^Total' $(1)/power.rpt
endef

# $(call power_breakdown,DIR,BASIS,TILE_RUN)
power_breakdown = $(PYTHON) flow/power/breakdown.py --basis $(2) --top $(1)/top $(if $(3),--tile $(3)) \
	--top-netlist $(POWER_TOP_NETLIST) --tile-netlist $(POWER_TILE_NETLIST) --macros $(POWER_SRAM_MODELS) \
	--csv $(1)/breakdown.csv --rst $(1)/breakdown.rst

# ---------------------------------------------------------------- Workload
# Sign-off's basis: the locked benches' workload runs, the top with each
# tile as its routed netlist, and the tile alone.
POWER_WORKLOAD := $(POWER_BUILD)/workload

$(POWER_WORKLOAD)/tile/sim/activity.saif: $(POWER_TILE_NETLIST) tb/ffe_tile_tb.sv tb/models/icg_cell.v $(POWER_SCRIPTS)
	$(call power_activity,$(@D),ffe_tile_tb,$(POWER_TILE_NETLIST),tb/models/icg_cell.v, \
		tb/ffe_tile_tb.sv flow/power/saif_dump.sv,+test=workload +saif=$@,^BENCH PASS$$)

$(POWER_WORKLOAD)/top/sim/activity.saif: $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) tb/ffe_tb.sv $(POWER_TOP_MODELS) \
		$(POWER_SCRIPTS)
	$(call power_activity,$(@D),ffe_tb,$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST),$(POWER_TOP_MODELS), \
		tb/ffe_tb.sv flow/power/saif_dump.sv,+test=workload +saif=$@,^BENCH PASS$$)

$(POWER_WORKLOAD)/tile/instances.rpt: $(POWER_WORKLOAD)/tile/sim/activity.saif $(POWER_LAYOUT) flow/power/power.tcl \
		flow/libraries.tcl constraints/ffe_tile_func.sdc
	$(call power_report,$(@D),tile,$<,ffe_tile_tb/dut)

$(POWER_WORKLOAD)/top/instances.rpt: $(POWER_WORKLOAD)/top/sim/activity.saif $(POWER_LAYOUT) flow/power/power.tcl \
		flow/libraries.tcl $(wildcard constraints/ffe_top_*.sdc)
	$(call power_report,$(@D),top,$<,ffe_tb/dut)

$(POWER_WORKLOAD)/breakdown.csv: $(POWER_WORKLOAD)/top/instances.rpt $(POWER_WORKLOAD)/tile/instances.rpt \
		flow/power/breakdown.py
	$(call power_breakdown,$(POWER_WORKLOAD),workload,$(POWER_WORKLOAD)/tile)

power-workload: $(POWER_WORKLOAD)/breakdown.csv
	@cat $(POWER_WORKLOAD)/breakdown.rst

# ---------------------------------------------------------------- Second bench
# tb/ffe_power_tb.sv dumps its own measurement window when given +dump. It
# must pass on the RTL before its netlist run counts.
POWER_SECOND        := $(POWER_BUILD)/second
POWER_SECOND_CYCLES ?= 5000
POWER_SECOND_SEED   ?= 1
POWER_SECOND_ARGS    = +cycles=$(POWER_SECOND_CYCLES) +seed=$(POWER_SECOND_SEED)
POWER_RTL           := $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_top.json"))["files"])')

$(POWER_SECOND)/rtl/sim.log: tb/ffe_power_tb.sv $(POWER_RTL) $(POWER_TOP_MODELS) $(POWER_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call power_build,ffe_power_tb,$(POWER_TOP_MODELS) $(POWER_RTL) tb/ffe_power_tb.sv,$(@D)/obj,$(@D)/build.log)
	$(call power_simulate,$(@D)/obj/Vffe_power_tb,$(POWER_SECOND_ARGS),$@.run)
	@grep -q '^power_tb: PASS ' $@.run || { echo "power: ffe_power_tb failed on the RTL ($@.run)"; exit 1; }
	mv $@.run.usage $@.usage && mv $@.run $@

$(POWER_SECOND)/top/sim/activity.saif: $(POWER_SECOND)/rtl/sim.log $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)
	$(call power_activity,$(@D),ffe_power_tb,$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST),$(POWER_TOP_MODELS), \
		tb/ffe_power_tb.sv,$(POWER_SECOND_ARGS) +dump=$@,^power_tb: PASS )

# The simulator counts the dump's toggles from $dumpvars on, but its
# duration from time 0, so the file is cut to the window that the bench
# reports.
$(POWER_SECOND)/top/window.saif: $(POWER_SECOND)/top/sim/activity.saif flow/power/saif_window.py
	start=$$(sed -n 's/^power_tb: PASS .* from \([0-9.]*\) ns .*/\1/p' $(<D)/sim.log); \
	test -n "$$start" || { echo "power: no window start in $(<D)/sim.log"; exit 1; }; \
	$(PYTHON) flow/power/saif_window.py --start-ns $$start $< $@

$(POWER_SECOND)/top/instances.rpt: $(POWER_SECOND)/top/window.saif $(POWER_LAYOUT) flow/power/power.tcl \
		flow/libraries.tcl $(wildcard constraints/ffe_top_*.sdc)
	$(call power_report,$(@D),top,$<,ffe_power_tb/dut)

$(POWER_SECOND)/breakdown.csv: $(POWER_SECOND)/top/instances.rpt flow/power/breakdown.py
	$(call power_breakdown,$(POWER_SECOND),second,) --top-saif $(POWER_SECOND)/top/window.saif

power-second: $(POWER_SECOND)/breakdown.csv
	@cat $(POWER_SECOND)/breakdown.rst

endif

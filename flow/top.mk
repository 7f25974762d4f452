# ----------------------------------------------------------------------------
# top.mk    Top synthesis, layout, GDS and picture targets
# ----------------------------------------------------------------------------

include tools/top.mk
include flow/stage.mk
include flow/gds.mk

TOP_RTL    := $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_top.json"))["files"])')
TOP_SDC    := constraints/ffe_top_func.sdc constraints/ffe_top_shift.sdc constraints/ffe_top_clocks.sdc \
              constraints/ffe_top_ports.sdc constraints/ffe_top_crossings.sdc constraints/ffe_top_resets.sdc
TOP_SYNTH  := build/top/synth
TOP_BUILD  ?= build/top
# A floorplan study sets the bands' heights ("north south", in um) and its
# own TOP_BUILD, and the share of the row channel that the transpose takes
# (TOP_TRANSPOSE_SHARE); empty keeps the scripts' own.
TOP_BANDS  ?=
TOP_TRANSPOSE_SHARE ?=

# The tile enters as its abstract and its timing views.
TILE_VIEWS ?= build/tile/views
TILE_LEF   := $(TILE_VIEWS)/ffe_tile.lef
TILE_LIBS  := $(TILE_VIEWS)/ffe_tile_SS.lib $(TILE_VIEWS)/ffe_tile_TT.lib $(TILE_VIEWS)/ffe_tile_FF.lib
export TILE_VIEWS

.PHONY: synth-top floorplan-top place-top cts-top groute-top route-top vt-top eco-top final-top picture-top picture-place-top

# ---------------------------------------------------------------- Synthesis
synth-top:
	@mkdir -p $(TOP_SYNTH)
	$(call stage,$(TOP_SYNTH)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TILE_VIEWS)/ffe_tile_SS.lib, \
		$(TOP_SYNTH)/ffe_top.v $(TOP_SYNTH)/cells.rpt, \
		$(call synthesize_top,constraints/ffe_top_func.sdc,$(TOP_RTL),$(TILE_VIEWS)/ffe_tile_SS.lib,$(TOP_SYNTH)))

# ---------------------------------------------------------------- Floorplan
# The netlist is first linked to the abstracts, then floorplanned.
TOP_FLOORPLAN_IN := $(FLOW_HOOKS_IN) $(TOP_SYNTH)/ffe_top.v $(TOP_SDC) $(TILE_LEF) $(TILE_LIBS) \
                    $(FLOW_COMMON_IN) flow/scan_swap.tcl flow/top/import.tcl flow/top/views.tcl \
                    flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/top/tracks.tcl

floorplan-top: synth-top
	$(call stage,$(TOP_BUILD)/floorplan,$(TOP_FLOORPLAN_IN), \
		$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def, \
		$(call layout,flow/top/import.tcl,$(TOP_BUILD),$(TOP_BUILD)/import.log,$(TOP_SYNTH)/ffe_top.v) && \
		TOP_BANDS='$(TOP_BANDS)' $(call layout,flow/top/floorplan.tcl,$(TOP_BUILD),$(TOP_BUILD)/floorplan.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Placement
TOP_PLACE_IN := $(FLOW_HOOKS_IN) $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TILE_LIBS) \
                $(FLOW_COMMON_IN) flow/top/views.tcl flow/top/place.tcl flow/top/port_registers.tcl \
                flow/top/feed_registers.tcl flow/top/tracks.tcl flow/top/transpose.tcl flow/top/bands.tcl \
                flow/top/band_outline.tcl flow/top/active_nets.tcl flow/top/scan_stitch.tcl flow/scan_procs.tcl

place-top: floorplan-top
	$(call stage,$(TOP_BUILD)/place,$(TOP_PLACE_IN), \
		$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def, \
		TOP_TRANSPOSE_SHARE='$(TOP_TRANSPOSE_SHARE)' $(call layout,flow/top/place.tcl,$(TOP_BUILD),$(TOP_BUILD)/place.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Clock tree
TOP_CTS_IN := $(FLOW_HOOKS_IN) $(TOP_BUILD)/place.odb $(TOP_SDC) $(TILE_LIBS) $(FLOW_COMMON_IN) \
              flow/top/views.tcl flow/top/clock_figures.tcl flow/top/edge_padding.tcl flow/top/hold_cells.tcl \
              flow/top/cts.tcl

cts-top: place-top
	$(call stage,$(TOP_BUILD)/cts,$(TOP_CTS_IN), \
		$(TOP_BUILD)/cts.odb $(TOP_BUILD)/cts.def, \
		$(call layout,flow/top/cts.tcl,$(TOP_BUILD),$(TOP_BUILD)/cts.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Routed stages
# The global route, detailed route, threshold and hold stages share one
# session set-up (flow/top/session.tcl).
TOP_SESSION_IN := $(FLOW_HOOKS_IN) $(TOP_SDC) $(TILE_LIBS) $(FLOW_COMMON_IN) flow/top/session.tcl flow/top/active_nets.tcl \
                  flow/top/views.tcl flow/top/clock_figures.tcl flow/top/edge_padding.tcl flow/top/hold_cells.tcl

# ---------------------------------------------------------------- Global route
# The floorplan is judged here: the stage repairs timing on global routes
# and fails on any overflow, after it has saved the routed database and the
# congestion, band and timing reports.
TOP_GROUTE_IN := $(TOP_SESSION_IN) $(TOP_BUILD)/cts.odb flow/top/groute.tcl flow/top/bands.tcl \
                 flow/top/band_tracks.tcl flow/top/band_outline.tcl flow/top/tracks.tcl

groute-top: cts-top
	$(call stage,$(TOP_BUILD)/groute,$(TOP_GROUTE_IN), \
		$(TOP_BUILD)/groute.odb, \
		$(call layout,flow/top/groute.tcl,$(TOP_BUILD),$(TOP_BUILD)/groute.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Detailed routing
TOP_ROUTE_IN := $(TOP_SESSION_IN) $(TOP_BUILD)/groute.odb flow/top/clock_leaves.tcl flow/top/route.tcl

route-top: groute-top
	$(call stage,$(TOP_BUILD)/route,$(TOP_ROUTE_IN), \
		$(TOP_BUILD)/route.odb, \
		$(call layout,flow/top/route.tcl,$(TOP_BUILD),$(TOP_BUILD)/route.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Threshold choice
TOP_VT_IN := $(TOP_SESSION_IN) $(TOP_BUILD)/route.odb flow/vt_swap.tcl flow/top/vt.tcl

vt-top: route-top
	$(call stage,$(TOP_BUILD)/vt,$(TOP_VT_IN), \
		$(TOP_BUILD)/vt.odb, \
		$(call layout,flow/top/vt.tcl,$(TOP_BUILD),$(TOP_BUILD)/vt.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Hold ECO
# The routed database is repaired to a wider hold margin (flow/top/eco.tcl).
TOP_ECO_IN := $(TOP_SESSION_IN) $(TOP_BUILD)/vt.odb flow/top/eco.tcl

eco-top: vt-top
	$(call stage,$(TOP_BUILD)/eco,$(TOP_ECO_IN), \
		$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.def $(TOP_BUILD)/eco.v, \
		$(call layout,flow/top/eco.tcl,$(TOP_BUILD),$(TOP_BUILD)/eco.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Hold ECO against the checks' readings
# The first round's database is read as sign-off and flat timing read it
# (flow/top/eco_reading.tcl), and a second round repairs against those
# readings (flow/top/eco_mend.tcl). The mended database is read again
# (make eco-after-top, part of make all), which no later stage takes.
TOP_ECO_MACRO_LEFS := $(TILE_LEF) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef
TOP_ECO_READINGS   := $(TOP_BUILD)/eco_reading

# $(call eco_spef,NAME,DEF,MACRO_LEFS,CUTS)
eco_spef = $(call stage,$(TOP_ECO_READINGS)/$(1),$(2) $(3) flow/extract_spef.tcl, \
	$(TOP_ECO_READINGS)/$(1).spef, \
	SPEF_DEF=$(2) SPEF_OUT=$(TOP_ECO_READINGS)/$(1).spef SPEF_MACRO_LEFS='$(3)' SPEF_CUTS=$(4) \
	$(MEASURE) -o $(TOP_ECO_READINGS)/$(1).usage $(PIN) openroad -no_splash -exit flow/extract_spef.tcl \
	> $(TOP_ECO_READINGS)/$(1).log 2>&1 || { tail -20 $(TOP_ECO_READINGS)/$(1).log; exit 1; })

# $(call eco_reading,LABEL,NETLIST,TOP_SPEF,READING,CORNER)
eco_reading = $(call stage,$(TOP_ECO_READINGS)/$(1)_$(4)_$(5),$(2) $(3) build/tile/final.v \
	$(TOP_ECO_READINGS)/tile_plain.spef $(TILE_LIBS) $(TOP_SDC) flow/top/eco_reading.tcl flow/top/hold_ends.tcl, \
	$(TOP_ECO_READINGS)/$(1)_$(4)_hold_$(5)_func.tsv, \
	READING=$(4) READING_CORNER=$(5) READING_OUT=$(TOP_ECO_READINGS)/$(1) \
	READING_TOP_NETLIST=$(2) READING_TOP_SPEF=$(3) \
	READING_TILE_NETLIST=build/tile/final.v READING_TILE_SPEF=$(TOP_ECO_READINGS)/tile_plain.spef \
	$(MEASURE) -o $(TOP_ECO_READINGS)/$(1)_$(4)_$(5).usage $(PIN) sta -no_splash -exit flow/top/eco_reading.tcl \
	> $(TOP_ECO_READINGS)/$(1)_$(4)_$(5).log 2>&1 || { tail -20 $(TOP_ECO_READINGS)/$(1)_$(4)_$(5).log; exit 1; })

# $(call eco_readings,LABEL,STEM) reads $(STEM).def and $(STEM).v.
define eco_readings
	$(call eco_spef,$(1)_cuts,$(2).def,$(TOP_ECO_MACRO_LEFS),platform)
	$(call eco_spef,$(1)_plain,$(2).def,$(TOP_ECO_MACRO_LEFS),none)
	$(call eco_reading,$(1),$(2).v,$(TOP_ECO_READINGS)/$(1)_cuts.spef,alone,FF)
	$(call eco_reading,$(1),$(2).v,$(TOP_ECO_READINGS)/$(1)_cuts.spef,alone,SS)
	$(call eco_reading,$(1),$(2).v,$(TOP_ECO_READINGS)/$(1)_plain.spef,flat,FF)
endef

.PHONY: eco-reading-top eco-mend-top eco-after-top
eco-reading-top: eco-top final-tile
	$(call eco_spef,tile_plain,build/tile/final.def,,none)
	$(call eco_readings,eco,$(TOP_BUILD)/eco)

TOP_ECO_MEND_IN := $(TOP_SESSION_IN) $(TOP_BUILD)/eco.odb flow/top/eco_mend.tcl flow/top/hold_ends.tcl \
                   $(foreach table,alone_hold_FF alone_setup_SS flat_hold_FF,$(foreach mode,free func, \
                       $(TOP_ECO_READINGS)/eco_$(table)_$(mode).tsv))

eco-mend-top: eco-reading-top
	$(call stage,$(TOP_BUILD)/eco_mend,$(TOP_ECO_MEND_IN), \
		$(TOP_BUILD)/eco_mend.odb $(TOP_BUILD)/eco_mend.def $(TOP_BUILD)/eco_mend.v, \
		ECO_READINGS=$(TOP_ECO_READINGS)/eco \
		$(call layout,flow/top/eco_mend.tcl,$(TOP_BUILD),$(TOP_BUILD)/eco_mend.log,$(TOP_SYNTH)/ffe_top.v))

eco-after-top: eco-mend-top
	$(call eco_readings,after,$(TOP_BUILD)/eco_mend)
	@python3 flow/top/eco_summary.py $(TOP_ECO_READINGS) | tee $(TOP_BUILD)/reports/eco_readings.rpt

# ---------------------------------------------------------------- Fill, checks and GDS
# KLayout streams the final DEF with the cells' layouts and merges the
# tile's own GDS as the layout of its cell.
TOP_CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,L R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(TILE_LEF) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef
TOP_CELL_GDS  := $(foreach flavor,L R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) build/tile/final.gds

TOP_FINAL_IN := $(FLOW_HOOKS_IN) $(TOP_BUILD)/eco_mend.odb $(TOP_SDC) $(TILE_LIBS) $(TILE_LEF) build/tile/final.gds \
                $(FLOW_COMMON_IN) flow/final_layout.tcl flow/final_timing.tcl flow/top/views.tcl \
                flow/top/clock_figures.tcl flow/top/finish.tcl flow/gds_time.py
TOP_FINAL    := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds

final-top: eco-mend-top
	$(call stage,$(TOP_BUILD)/final,$(TOP_FINAL_IN),$(TOP_FINAL), \
		$(call layout,flow/top/finish.tcl,$(TOP_BUILD),$(TOP_BUILD)/final.log,$(TOP_SYNTH)/ffe_top.v) && \
		$(call stream_gds,ffe_top,$(TOP_BUILD)/final.def,$(TOP_CELL_LEFS),$(TOP_CELL_GDS), \
			$(TOP_BUILD)/final.gds,$(TOP_BUILD)/gds.log))

# ---------------------------------------------------------------- Pictures
# The router draws no pictures, so OpenROAD renders a DEF off screen.
picture-top: final-top
	$(call stage,$(TOP_BUILD)/picture_final,$(TOP_BUILD)/final.def $(TILE_LEF) flow/top/picture.tcl, \
		$(TOP_BUILD)/final.png, \
		PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_PNG=$(TOP_BUILD)/final.png QT_QPA_PLATFORM=offscreen \
		$(MEASURE) -o $(TOP_BUILD)/picture_final.log.usage $(PIN) openroad -no_splash -exit flow/top/picture.tcl \
		> $(TOP_BUILD)/picture_final.log 2>&1 || { tail -20 $(TOP_BUILD)/picture_final.log; exit 1; })

picture-place-top: place-top
	$(call stage,$(TOP_BUILD)/picture,$(TOP_BUILD)/place.def $(TILE_LEF) flow/top/picture.tcl, \
		$(TOP_BUILD)/place.png, \
		PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
		$(MEASURE) -o $(TOP_BUILD)/picture.log.usage $(PIN) openroad -no_splash -exit flow/top/picture.tcl \
		> $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; })

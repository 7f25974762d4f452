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
		$(TOP_BUILD)/eco.odb, \
		$(call layout,flow/top/eco.tcl,$(TOP_BUILD),$(TOP_BUILD)/eco.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Fill, checks and GDS
# KLayout streams the final DEF with the cells' layouts and merges the
# tile's own GDS as the layout of its cell.
TOP_CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavor,L R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(TILE_LEF) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x256.lef
TOP_CELL_GDS  := $(foreach flavor,L R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) build/tile/final.gds

TOP_FINAL_IN := $(FLOW_HOOKS_IN) $(TOP_BUILD)/eco.odb $(TOP_SDC) $(TILE_LIBS) $(TILE_LEF) build/tile/final.gds \
                $(FLOW_COMMON_IN) flow/final_layout.tcl flow/final_timing.tcl flow/top/views.tcl \
                flow/top/clock_figures.tcl flow/top/finish.tcl flow/gds_time.py
TOP_FINAL    := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds

final-top: eco-top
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

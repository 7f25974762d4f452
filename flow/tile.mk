# ----------------------------------------------------------------------------
# tile.mk    Tile synthesis, layout and view targets
# ----------------------------------------------------------------------------

include tools/tools.mk
include flow/stage.mk
include flow/gds.mk

TILE_RTL    := $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_tile.json"))["files"])')
TILE_SDC    := constraints/ffe_tile_func.sdc constraints/ffe_tile_shift.sdc \
               constraints/ffe_tile_clock.sdc constraints/ffe_tile_ports.sdc
TILE_SYNTH  := build/synth/ffe_tile
TILE_BUILD  := build/tile

.PHONY: synth-tile floorplan-tile place-tile cts-tile route-tile vt-tile final-tile views-tile picture-tile

# ---------------------------------------------------------------- Synthesis
synth-tile:
	@mkdir -p $(TILE_SYNTH)
	$(call stage,$(TILE_SYNTH)/synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl, \
		$(TILE_SYNTH)/synth.v $(TILE_SYNTH)/cells.rpt, \
		$(call synthesize,ffe_tile,rst,constraints/ffe_tile_func.sdc,$(TILE_RTL),$(TILE_SYNTH)))

# ---------------------------------------------------------------- Floorplan
TILE_FLOORPLAN_IN := $(FLOW_HOOKS_IN) $(TILE_SYNTH)/synth.v $(TILE_SDC) $(FLOW_COMMON_IN) flow/scan_swap.tcl \
                     flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl

floorplan-tile: synth-tile
	$(call stage,$(TILE_BUILD)/floorplan,$(TILE_FLOORPLAN_IN), \
		$(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/floorplan.def, \
		$(call layout,flow/tile/floorplan.tcl,$(TILE_BUILD),$(TILE_BUILD)/floorplan.log,$(TILE_SYNTH)/synth.v))

# ---------------------------------------------------------------- Placement
TILE_PLACE_IN := $(FLOW_HOOKS_IN) $(TILE_BUILD)/floorplan.odb $(TILE_SDC) $(FLOW_COMMON_IN) flow/scan_stitch.tcl flow/scan_procs.tcl \
                 flow/tile/place.tcl

place-tile: floorplan-tile
	$(call stage,$(TILE_BUILD)/place,$(TILE_PLACE_IN), \
		$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def, \
		$(call layout,flow/tile/place.tcl,$(TILE_BUILD),$(TILE_BUILD)/place.log,$(TILE_SYNTH)/synth.v))

# ---------------------------------------------------------------- Clock tree
TILE_CTS_IN := $(FLOW_HOOKS_IN) $(TILE_BUILD)/place.odb $(TILE_SDC) $(FLOW_COMMON_IN) flow/tile/cts.tcl

cts-tile: place-tile
	$(call stage,$(TILE_BUILD)/cts,$(TILE_CTS_IN), \
		$(TILE_BUILD)/cts.odb $(TILE_BUILD)/cts.def, \
		$(call layout,flow/tile/cts.tcl,$(TILE_BUILD),$(TILE_BUILD)/cts.log,$(TILE_SYNTH)/synth.v))

# ---------------------------------------------------------------- Routing
TILE_ROUTE_IN := $(FLOW_HOOKS_IN) $(TILE_BUILD)/cts.odb $(TILE_SDC) $(FLOW_COMMON_IN) flow/tile/route.tcl

route-tile: cts-tile
	$(call stage,$(TILE_BUILD)/route,$(TILE_ROUTE_IN), \
		$(TILE_BUILD)/route.odb, \
		$(call layout,flow/tile/route.tcl,$(TILE_BUILD),$(TILE_BUILD)/route.log,$(TILE_SYNTH)/synth.v))

# ---------------------------------------------------------------- Threshold choice
TILE_VT_IN := $(FLOW_HOOKS_IN) $(TILE_BUILD)/route.odb $(TILE_SDC) $(FLOW_COMMON_IN) flow/vt_swap.tcl flow/tile/vt.tcl

vt-tile: route-tile
	$(call stage,$(TILE_BUILD)/vt,$(TILE_VT_IN), \
		$(TILE_BUILD)/vt.odb, \
		$(call layout,flow/tile/vt.tcl,$(TILE_BUILD),$(TILE_BUILD)/vt.log,$(TILE_SYNTH)/synth.v))

# ---------------------------------------------------------------- Fill, checks and GDS
# The GDS is streamed from the final DEF by KLayout.
TILE_CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,L R,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
TILE_CELL_GDS  := $(foreach flavor,L R,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TILE_FINAL_IN := $(FLOW_HOOKS_IN) $(TILE_BUILD)/vt.odb $(TILE_SDC) $(FLOW_COMMON_IN) flow/final_layout.tcl \
                 flow/final_timing.tcl flow/tile/finish.tcl flow/gds_time.py
TILE_FINAL    := $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.def $(TILE_BUILD)/final.v $(TILE_BUILD)/final.gds

final-tile: vt-tile
	$(call stage,$(TILE_BUILD)/final,$(TILE_FINAL_IN),$(TILE_FINAL), \
		$(call layout,flow/tile/finish.tcl,$(TILE_BUILD),$(TILE_BUILD)/final.log,$(TILE_SYNTH)/synth.v) && \
		$(call stream_gds,ffe_tile,$(TILE_BUILD)/final.def,$(TILE_CELL_LEFS),$(TILE_CELL_GDS), \
			$(TILE_BUILD)/final.gds,$(TILE_BUILD)/gds.log))

# ---------------------------------------------------------------- Views
# Each corner's timing view is written in a session of its own, so that no
# other corner's delays leak into it.
TILE_VIEWS_OUT := $(TILE_BUILD)/views
TILE_VIEWS_IN  := $(FLOW_HOOKS_IN) $(TILE_BUILD)/final.odb $(TILE_SDC) flow/checks.tcl flow/tile/views.tcl

views-tile: final-tile
	$(call stage,$(TILE_VIEWS_OUT)/views,$(TILE_VIEWS_IN), \
		$(TILE_VIEWS_OUT)/ffe_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS_OUT)/ffe_tile_$(corner).lib), \
		$(foreach corner,SS TT FF,FLOW_CORNER=$(corner) \
			$(call layout,flow/tile/views.tcl,$(TILE_BUILD),$(TILE_VIEWS_OUT)/views_$(corner).log,$(TILE_SYNTH)/synth.v) &&) true)

# ---------------------------------------------------------------- Picture
# The router draws no pictures, so OpenROAD renders the final DEF off screen.
picture-tile: final-tile
	$(call stage,$(TILE_BUILD)/picture,$(TILE_BUILD)/final.def flow/picture.tcl, \
		$(TILE_BUILD)/tile.png, \
		PICTURE_DEF=$(TILE_BUILD)/final.def PICTURE_PNG=$(TILE_BUILD)/tile.png QT_QPA_PLATFORM=offscreen \
		$(MEASURE) -o $(TILE_BUILD)/picture.log.usage $(PIN) openroad -no_splash -exit flow/picture.tcl \
		> $(TILE_BUILD)/picture.log 2>&1 || { tail -20 $(TILE_BUILD)/picture.log; exit 1; })

# ----------------------------------------------------------------------------
# top.mk    Top synthesis, floorplan, placement and trial route targets
# ----------------------------------------------------------------------------

include tools/top.mk

TOP_RTL    := $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_top.json"))["files"])')
TOP_SDC    := constraints/ffe_top_func.sdc constraints/ffe_top_shift.sdc constraints/ffe_top_clocks.sdc \
              constraints/ffe_top_ports.sdc constraints/ffe_top_crossings.sdc
TOP_SYNTH  := build/top/synth
TOP_BUILD  := build/top

# The tile enters as its abstract and its timing views.
TILE_VIEWS ?= build/tile/views
TILE_LEF   := $(TILE_VIEWS)/ffe_tile.lef
TILE_LIBS  := $(TILE_VIEWS)/ffe_tile_SS.lib $(TILE_VIEWS)/ffe_tile_TT.lib $(TILE_VIEWS)/ffe_tile_FF.lib
export TILE_VIEWS

# ---------------------------------------------------------------- Content stamps
# $(call stage,STAMP,INPUTS,OUTPUTS,COMMAND) runs COMMAND unless the recipe
# and the content of every input match the last run that finished, and its
# outputs are still there.
ifndef stage
define stage
	@mkdir -p $(dir $(1))
	@digest=$$( { echo '$(subst ','\'',$(4))'; cat $(2); } | sha256sum | cut -c1-64 ) || exit 1; \
	if [ "$$(cat $(1).sha256 2>/dev/null)" = "$$digest" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		rm -f $(1).sha256; \
		echo "$(notdir $(1)): running"; \
		$(4) && echo $$digest > $(1).sha256; \
	fi
endef
endif

.PHONY: synth-top floorplan-top place-top groute-top picture-top

# ---------------------------------------------------------------- Synthesis
synth-top:
	@mkdir -p $(TOP_SYNTH)
	$(call stage,$(TOP_SYNTH)/synth,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl $(TILE_VIEWS)/ffe_tile_SS.lib, \
		$(TOP_SYNTH)/ffe_top.v $(TOP_SYNTH)/cells.rpt, \
		$(call synthesize_top,constraints/ffe_top_func.sdc,$(TOP_RTL),$(TILE_VIEWS)/ffe_tile_SS.lib,$(TOP_SYNTH)))

# ---------------------------------------------------------------- Floorplan
# The netlist is first linked to the abstracts, then floorplanned.
TOP_FLOORPLAN_IN := $(TOP_SYNTH)/ffe_top.v $(TOP_SDC) $(TILE_LEF) $(TILE_LIBS) \
                    flow/common.tcl flow/scan_swap.tcl flow/top/import.tcl flow/top/views.tcl \
                    flow/top/floorplan.tcl flow/top/macros.tcl flow/top/pdn.tcl flow/top/pins.tcl

floorplan-top: synth-top
	$(call stage,$(TOP_BUILD)/floorplan,$(TOP_FLOORPLAN_IN), \
		$(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/floorplan.def, \
		$(call layout,flow/top/import.tcl,$(TOP_BUILD),$(TOP_BUILD)/import.log,$(TOP_SYNTH)/ffe_top.v) && \
		$(call layout,flow/top/floorplan.tcl,$(TOP_BUILD),$(TOP_BUILD)/floorplan.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Placement
TOP_PLACE_IN := $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TILE_LIBS) \
                flow/common.tcl flow/top/views.tcl flow/top/place.tcl flow/top/port_registers.tcl \
                flow/top/feed_registers.tcl flow/top/bands.tcl

place-top: floorplan-top
	$(call stage,$(TOP_BUILD)/place,$(TOP_PLACE_IN), \
		$(TOP_BUILD)/place.odb $(TOP_BUILD)/place.def, \
		$(call layout,flow/top/place.tcl,$(TOP_BUILD),$(TOP_BUILD)/place.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Trial global route
# The floorplan is judged here: the stage fails on any overflow, after it
# has saved the routed database and the congestion reports.
TOP_GROUTE_IN := $(TOP_BUILD)/place.odb $(TOP_SDC) $(TILE_LIBS) \
                 flow/common.tcl flow/top/views.tcl flow/top/groute.tcl

groute-top: place-top
	$(call stage,$(TOP_BUILD)/groute,$(TOP_GROUTE_IN), \
		$(TOP_BUILD)/groute.odb $(TOP_BUILD)/groute_overflow.rpt, \
		$(call layout,flow/top/groute.tcl,$(TOP_BUILD),$(TOP_BUILD)/groute.log,$(TOP_SYNTH)/ffe_top.v))

# ---------------------------------------------------------------- Picture
# The router draws no pictures, so OpenROAD renders the placed DEF off screen.
picture-top: place-top
	$(call stage,$(TOP_BUILD)/picture,$(TOP_BUILD)/place.def $(TILE_LEF) flow/top/picture.tcl, \
		$(TOP_BUILD)/place.png, \
		PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$(TOP_BUILD)/place.png QT_QPA_PLATFORM=offscreen \
		$(MEASURE) -o $(TOP_BUILD)/picture.log.usage $(PIN) openroad -no_splash -exit flow/top/picture.tcl \
		> $(TOP_BUILD)/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/picture.log; exit 1; })

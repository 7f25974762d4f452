# ----------------------------------------------------------------------------
# tile.mk    Tile synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

include tools/tools.mk

TILE_RTL    := $(shell python3 -c 'import json; print(*json.load(open("designs/ffe_tile.json"))["files"])')
TILE_SDC    := constraints/ffe_tile_func.sdc constraints/ffe_tile_shift.sdc \
               constraints/ffe_tile_clock.sdc constraints/ffe_tile_ports.sdc
TILE_SYNTH  := build/synth/ffe_tile
TILE_BUILD  := build/tile

# ---------------------------------------------------------------- Content stamps
# $(call stage,STAMP,INPUTS,OUTPUTS,COMMAND) runs COMMAND unless the recipe
# and the content of every input match the last run that finished, and its
# outputs are still there. Dates play no part.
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

.PHONY: synth-tile floorplan-tile place-tile

# ---------------------------------------------------------------- Synthesis
synth-tile:
	@mkdir -p $(TILE_SYNTH)
	$(call stage,$(TILE_SYNTH)/synth,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl, \
		$(TILE_SYNTH)/synth.v $(TILE_SYNTH)/cells.rpt, \
		$(call synthesize,ffe_tile,rst,constraints/ffe_tile_func.sdc,$(TILE_RTL),$(TILE_SYNTH)))

# ---------------------------------------------------------------- Floorplan
TILE_FLOORPLAN_IN := $(TILE_SYNTH)/synth.v $(TILE_SDC) flow/common.tcl flow/scan_swap.tcl \
                     flow/tile/floorplan.tcl flow/tile/pdn.tcl flow/tile/pins.tcl

floorplan-tile: synth-tile
	$(call stage,$(TILE_BUILD)/floorplan,$(TILE_FLOORPLAN_IN), \
		$(TILE_BUILD)/floorplan.odb $(TILE_BUILD)/floorplan.def, \
		$(call layout,flow/tile/floorplan.tcl,$(TILE_BUILD),$(TILE_BUILD)/floorplan.log,$(TILE_SYNTH)/synth.v))

# ---------------------------------------------------------------- Placement
TILE_PLACE_IN := $(TILE_BUILD)/floorplan.odb $(TILE_SDC) flow/common.tcl flow/checks.tcl flow/scan_stitch.tcl \
                 flow/tile/place.tcl

place-tile: floorplan-tile
	$(call stage,$(TILE_BUILD)/place,$(TILE_PLACE_IN), \
		$(TILE_BUILD)/place.odb $(TILE_BUILD)/place.def, \
		$(call layout,flow/tile/place.tcl,$(TILE_BUILD),$(TILE_BUILD)/place.log,$(TILE_SYNTH)/synth.v))

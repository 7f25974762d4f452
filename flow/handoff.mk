# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views of the tile and the top
# ----------------------------------------------------------------------------

HANDOFF           := build/handoff
HANDOFF_WORK      := $(HANDOFF)/work
HANDOFF_THREADS   ?= 3
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
# Layers of the top's abstract that are closed over the whole outline
HANDOFF_CLOSED    := LVTN,LVTP,RVTN,RVTP,M1,M2,M3,M4,M5,M6
HANDOFF_SRAM_LIBS := $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_256x256.lib

# $(call handoff_env,LEVEL) names the level and its folders to a session.
handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_THREADS=$(HANDOFF_THREADS)

# $(call handoff_files,LEVEL,KIND) lists a level's files of one kind.
handoff_files = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).$(2))
handoff_sdc   = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-tile handoff-top

# The layout stages come first, so that no view is older than its layout;
# the pin order and the stubs (tests/views.mk) follow.
# With unchanged inputs they only report so, but a changed constraint file
# rebuilds the top's layout from synthesis on.
handoff: handoff-tile handoff-top handoff-pin-order handoff-stubs
	$(PYTHON) flow/handoff/manifest.py $(HANDOFF)

# ---------------------------------------------------------------- Tile
# The tile's abstract and timing views are those that the top was built with.
TILE_HANDOFF := $(HANDOFF)/ffe_tile

handoff-tile: final-tile views-tile
	@mkdir -p $(TILE_HANDOFF) $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK)/tile_copy,$(TILE_FINAL) $(TILE_VIEWS_OUT)/ffe_tile.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS_OUT)/ffe_tile_$(corner).lib), \
		$(TILE_HANDOFF)/ffe_tile.gds $(TILE_HANDOFF)/ffe_tile.v $(TILE_HANDOFF)/ffe_tile.lef \
		$(call handoff_files,ffe_tile,lib), \
		cp $(TILE_BUILD)/final.gds $(TILE_HANDOFF)/ffe_tile.gds && \
		cp $(TILE_BUILD)/final.v $(TILE_HANDOFF)/ffe_tile.v && \
		cp $(TILE_VIEWS_OUT)/ffe_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS_OUT)/ffe_tile_$(corner).lib) \
			$(TILE_HANDOFF)/)
	$(call stage,$(HANDOFF_WORK)/tile_spef,$(FLOW_HOOKS_IN) $(TILE_BUILD)/final.odb flow/handoff/spef.tcl, \
		$(call handoff_files,ffe_tile,spef), \
		$(call handoff_env,ffe_tile) HANDOFF_DB=$(TILE_BUILD)/final.odb \
		$(call layout,flow/handoff/spef.tcl,$(TILE_HANDOFF),$(HANDOFF_WORK)/tile_spef.log,$(TILE_SYNTH)/synth.v))
	$(call stage,$(HANDOFF_WORK)/tile_sdc,$(FLOW_HOOKS_IN) $(TILE_BUILD)/final.odb $(call handoff_files,ffe_tile,spef) $(TILE_SDC) \
		flow/handoff/session.tcl flow/handoff/sdc.tcl, \
		$(call handoff_sdc,ffe_tile), \
		$(foreach corner,$(HANDOFF_CORNERS),FLOW_CORNER=$(corner) HANDOFF_DB=$(TILE_BUILD)/final.odb \
			$(call handoff_env,ffe_tile) \
			$(call layout,flow/handoff/sdc.tcl,$(TILE_HANDOFF),$(HANDOFF_WORK)/tile_sdc_$(corner).log,$(TILE_SYNTH)/synth.v) &&) true)

# ---------------------------------------------------------------- Top
# The top's abstract and timing views are written here, one corner a session,
# with the tiles and the SRAMs by their Liberty views.
TOP_HANDOFF := $(HANDOFF)/ffe_top

handoff-top: final-top
	@mkdir -p $(TOP_HANDOFF) $(HANDOFF_WORK)
	$(call stage,$(HANDOFF_WORK)/top_copy,$(TOP_FINAL), \
		$(TOP_HANDOFF)/ffe_top.gds $(TOP_HANDOFF)/ffe_top.v, \
		cp $(TOP_BUILD)/final.gds $(TOP_HANDOFF)/ffe_top.gds && \
		cp $(TOP_BUILD)/final.v $(TOP_HANDOFF)/ffe_top.v)
	$(call stage,$(HANDOFF_WORK)/top_spef,$(FLOW_HOOKS_IN) $(TOP_BUILD)/final.odb flow/handoff/spef.tcl, \
		$(call handoff_files,ffe_top,spef), \
		$(call handoff_env,ffe_top) HANDOFF_DB=$(TOP_BUILD)/final.odb \
		$(call layout,flow/handoff/spef.tcl,$(TOP_HANDOFF),$(HANDOFF_WORK)/top_spef.log,$(TOP_SYNTH)/ffe_top.v))
	$(call stage,$(HANDOFF_WORK)/top_views,$(FLOW_HOOKS_IN) $(TOP_BUILD)/final.odb $(call handoff_files,ffe_top,spef) $(TOP_SDC) \
		$(TILE_LIBS) $(HANDOFF_SRAM_LIBS) flow/checks.tcl flow/handoff/session.tcl flow/handoff/views.tcl \
		flow/handoff/lef_obstructions.py, \
		$(TOP_HANDOFF)/ffe_top.lef $(call handoff_files,ffe_top,lib), \
		$(foreach corner,$(HANDOFF_CORNERS),FLOW_CORNER=$(corner) HANDOFF_DB=$(TOP_BUILD)/final.odb \
			$(call handoff_env,ffe_top) \
			$(call layout,flow/handoff/views.tcl,$(TOP_HANDOFF),$(HANDOFF_WORK)/top_views_$(corner).log,$(TOP_SYNTH)/ffe_top.v) &&) \
		$(PYTHON) flow/handoff/lef_obstructions.py --closed $(HANDOFF_CLOSED) \
			$(HANDOFF_WORK)/ffe_top_shapes.lef $(TOP_HANDOFF)/ffe_top.lef)
	$(call stage,$(HANDOFF_WORK)/top_sdc,$(FLOW_HOOKS_IN) $(TOP_BUILD)/final.odb $(call handoff_files,ffe_top,spef) $(TOP_SDC) \
		$(TILE_LIBS) $(HANDOFF_SRAM_LIBS) flow/handoff/session.tcl flow/handoff/sdc.tcl, \
		$(call handoff_sdc,ffe_top), \
		$(foreach corner,$(HANDOFF_CORNERS),FLOW_CORNER=$(corner) HANDOFF_DB=$(TOP_BUILD)/final.odb \
			$(call handoff_env,ffe_top) \
			$(call layout,flow/handoff/sdc.tcl,$(TOP_HANDOFF),$(HANDOFF_WORK)/top_sdc_$(corner).log,$(TOP_SYNTH)/ffe_top.v) &&) true)

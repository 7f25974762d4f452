# ----------------------------------------------------------------------------
# views.mk    Serializer pin order, stubs and checks of the hand-off views
# ----------------------------------------------------------------------------

ifndef VIEWS_MK
VIEWS_MK := 1

.PHONY: handoff-pin-order handoff-stubs doc-views check-views check-views-tile check-views-top

PYTHON         ?= python3
VIEWS_HANDOFF  ?= build/handoff
VIEWS_OUT      ?= build/views
VIEWS_JOBS     ?= 2
VIEWS_TILE_DEF ?= build/tile/final.def
VIEWS_TOP_DEF  ?= build/top/final.def
VIEWS_MODELS   := tb/models/fakeram_256x64.v tb/models/fakeram7_256x256.v tb/models/icg_cell.v

VIEWS_TILE     := $(VIEWS_HANDOFF)/ffe_tile
VIEWS_TOP      := $(VIEWS_HANDOFF)/ffe_top

# ---------------------------------------------------------------- Generated views
# These read the routed top and the RTL and start no layout stage.
handoff-pin-order: final-top
	$(PYTHON) flow/handoff/pin_order.py --def $(VIEWS_TOP_DEF) --out $(VIEWS_TOP)/ser_pin_order.csv

handoff-stubs:
	$(PYTHON) flow/handoff/stubs.py --design designs/ffe_tile.json --models $(VIEWS_MODELS) \
		--out $(VIEWS_TILE)/ffe_tile_stub.v
	$(PYTHON) flow/handoff/stubs.py --design designs/ffe_top.json --models $(VIEWS_MODELS) \
		--out $(VIEWS_TOP)/ffe_top_stub.v

# The committed copies in doc/views, which sign-off holds equal to the built ones
doc-views:
	$(PYTHON) flow/handoff/pin_order.py --def $(VIEWS_TOP_DEF) --out doc/views/ser_pin_order.csv
	$(PYTHON) flow/handoff/stubs.py --design designs/ffe_tile.json --models $(VIEWS_MODELS) \
		--out doc/views/ffe_tile_stub.v
	$(PYTHON) flow/handoff/stubs.py --design designs/ffe_top.json --models $(VIEWS_MODELS) \
		--out doc/views/ffe_top_stub.v

# ---------------------------------------------------------------- Checks
# The checks read the views that make handoff built and write none, so they
# can run beside a sign-off. Every check of a level runs, and the target
# fails after them if any failed.
# The timing check runs VIEWS_JOBS sessions side by side, one thread each.
# $(call views_check,LEVEL,DEF,TIMING_ARGS,ABSTRACT_ARGS)
views_check = \
	@mkdir -p $(VIEWS_OUT); \
	status=0; \
	$(PYTHON) tests/check_views.py abstract --lef $(VIEWS_HANDOFF)/ffe_$(1)/ffe_$(1).lef --def $(2) $(4) || status=1; \
	$(PYTHON) tests/check_views.py stub --stub $(VIEWS_HANDOFF)/ffe_$(1)/ffe_$(1)_stub.v \
		--design designs/ffe_$(1).json || status=1; \
	$(MEASURE) -o $(VIEWS_OUT)/timing_$(1).usage $(PYTHON) tests/check_views.py timing --level $(1) \
		--lib '$(VIEWS_HANDOFF)/ffe_$(1)/ffe_$(1)_{corner}.lib' \
		--sdc '$(VIEWS_HANDOFF)/ffe_$(1)/ffe_$(1)_func_{corner}.sdc' \
		--stub $(VIEWS_HANDOFF)/ffe_$(1)/ffe_$(1)_stub.v \
		--tile-netlist $(VIEWS_TILE)/ffe_tile.v --tile-spef '$(VIEWS_TILE)/ffe_tile_{corner}.spef' \
		$(3) --jobs $(VIEWS_JOBS) --out $(VIEWS_OUT)/timing_$(1) || status=1; \
	verdict=$$(test $$status = 0 && echo passed || echo FAILED); \
	echo "check-views: ffe_$(1) $$verdict; timing $$(tail -1 $(VIEWS_OUT)/timing_$(1).usage 2>/dev/null)"; \
	exit $$status

check-views-tile:
	$(call views_check,tile,$(VIEWS_TILE_DEF),)

# The reset ports are asynchronous. Inside the block they are bounded to
# their synchronizers' first stages without clock latency, which a timing
# view cannot carry, so the view and flat timing differ there by design.
VIEWS_TOP_SKIP := --skip-ports rst_n ring_rst_n \
	--skip-reason 'asynchronous resets, bounded to the synchronizer first stage inside the block'

# The top's abstract must leave the chip's M7 columns open: no shape of it
# may overlap an M7 blockage of the routed DEF that spans the full height.
check-views-top:
	$(call views_check,top,$(VIEWS_TOP_DEF), \
		--top-netlist $(VIEWS_TOP)/ffe_top.v --top-spef '$(VIEWS_TOP)/ffe_top_{corner}.spef' $(VIEWS_TOP_SKIP), \
		--columns M7)

# The top's check follows the tile's even when that fails.
check-views:
	@status=0; \
	$(MAKE) --no-print-directory check-views-tile || status=1; \
	$(MAKE) --no-print-directory check-views-top || status=1; \
	exit $$status

endif

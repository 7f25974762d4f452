# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the block
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

include flow/tile.mk
include flow/top.mk
include flow/handoff.mk
include tools/eq.mk
include tests/fourstate/fourstate.mk
include tests/skew.mk
include tests/scan/scan.mk
include tests/checks.mk
include tests/views.mk
include flow/power.mk
include tools/power_bench.mk

PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

.PHONY: all test model-test bench bench-tile bench-top early check-floorplan check-floorplan-top ci model signoff signoff-tile signoff-top checks release clean

# Every layout result: the tile to GDS with its views, the top to GDS, and
# the readings of the top's ECO rounds (flow/top/eco_summary.py).
all: final-tile views-tile final-top eco-after-top

# The top is synthesized against the tile's timing views.
synth-top: views-tile

# ---------------------------------------------------------------- Pictures for the docs
# doc/images/ffe_top.png and ffe_tile.png are generated here from the routed
# DEFs, at the widths that the README shows.
.PHONY: doc-images
doc-images: final-top final-tile
	mkdir -p doc/images
	PICTURE_DEF=build/top/final.def PICTURE_PNG=doc/images/ffe_top.png PICTURE_WIDTH=720 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/top/picture.tcl > build/top/picture_doc.log 2>&1
	PICTURE_DEF=build/tile/final.def PICTURE_PNG=doc/images/ffe_tile.png PICTURE_WIDTH=480 \
		QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > build/tile/picture_doc.log 2>&1

# ---------------------------------------------------------------- Model
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

vectors:
	$(PYTHON) model/gen_vectors.py

model:
	$(MAKE) -f model/murphi/model.mk model

# ---------------------------------------------------------------- Bench and function checks
bench: bench-tile bench-top

bench-tile:
	$(SIGNOFF) run signoff/ffe_tile.toml --only lock,design,bench

bench-top:
	$(SIGNOFF) run signoff/ffe_top.toml --only lock,design,bench

# ---------------------------------------------------------------- Early sign-off of each level
# Both levels are judged on their placed DEFs, with taps and scan chains.
early: place-tile place-top
	$(SIGNOFF) run signoff/ffe_tile.toml --early build/tile/place.def
	$(SIGNOFF) run signoff/ffe_top.toml --early $(TOP_BUILD)/place.def

# ---------------------------------------------------------------- Whole sign-off of each level
# One whole run at a time: the top's run follows the tile's.
signoff:
	$(MAKE) signoff-tile
	$(MAKE) signoff-top

# Each level's run first builds every file that its configuration reads: the
# layouts, the tile's views and the generated views of [[rebuilt]].
signoff-tile: final-tile handoff-stubs
	$(SIGNOFF) run signoff/ffe_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tile

signoff-top: final-top final-tile views-tile handoff-pin-order handoff-stubs
	$(SIGNOFF) run signoff/ffe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/top

# ---------------------------------------------------------------- Own checks of the routed design
# What sign-off does not judge, on the layouts and views that make builds.
checks:
	$(MAKE) check-vt
	$(MAKE) check-vt VT_DEF=build/top/final.def
	$(MAKE) scan-tile
	$(MAKE) scan-top
	$(MAKE) fourstate
	$(MAKE) check-skew
	$(MAKE) check-flat
	$(MAKE) equiv-top
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-top
	$(MAKE) check-views
	$(MAKE) check-pad-grid

# ---------------------------------------------------------------- Release
# From a clean checkout with build/ empty: every layout, the hand-off views,
# the own checks, then both whole sign-offs with the release bars.
release:
	$(MAKE) all
	$(MAKE) handoff
	$(MAKE) checks
	$(MAKE) signoff SIGNOFF_ARGS=--release

# ---------------------------------------------------------------- Floorplan and scan targets
check-floorplan: place-tile
	$(PYTHON) tests/check_floorplan.py --level tile --def build/tile/place.def \
		--area build/tile/reports/place_area.rpt --script flow/tile/place.tcl

check-floorplan-top: place-top
	$(PYTHON) tests/check_floorplan.py --level top --def build/top/place.def \
		--script flow/top/floorplan.tcl --tile-lef $(TILE_LEF)

# ---------------------------------------------------------------- Supply pads of the IR figure
# The [power] sources of signoff/ffe_top.toml are generated from the top's
# outline and M9 straps; the check fails if the committed ones differ.
.PHONY: pad-grid check-pad-grid
pad-grid: floorplan-top
	$(PYTHON) flow/top/pad_grid.py build/top/floorplan.def signoff/ffe_top.toml

check-pad-grid: floorplan-top
	$(PYTHON) flow/top/pad_grid.py build/top/floorplan.def signoff/ffe_top.toml --check

# ---------------------------------------------------------------- Continuous integration
ci:
	tests/ci.sh

clean:
	rm -rf build/*

# ----------------------------------------------------------------------------
# Makefile    Build, test and sign-off targets of the block
# ----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c

include flow/tile.mk
include flow/top.mk
include tools/eq.mk
include tests/fourstate/fourstate.mk
include tests/skew.mk
include tests/scan/scan.mk
include tests/checks.mk

PYTHON       ?= python3
SIGNOFF      ?= signoff

.PHONY: all test model-test bench bench-tile bench-top early check-floorplan check-floorplan-top ci model signoff clean

all: place-tile place-top

# The top is synthesized against the tile's timing views.
synth-top: views-tile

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
early: place-tile synth-top
	$(SIGNOFF) run signoff/ffe_tile.toml --early build/tile/place.def
	$(SIGNOFF) run signoff/ffe_top.toml --early build/top/synth/ffe_top.v

# ---------------------------------------------------------------- Floorplan and scan targets
check-floorplan: place-tile
	$(PYTHON) tests/check_floorplan.py --level tile --def build/tile/place.def \
		--area build/tile/reports/place_area.rpt --script flow/tile/place.tcl

check-floorplan-top: place-top
	$(PYTHON) tests/check_floorplan.py --level top --def build/top/place.def \
		--script flow/top/floorplan.tcl --tile-lef $(TILE_LEF)

# ---------------------------------------------------------------- Continuous integration
ci:
	tests/ci.sh

clean:
	rm -rf build/*

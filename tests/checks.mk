# ----------------------------------------------------------------------------
# checks.mk    Cell-mix checks of the routed tile
# ----------------------------------------------------------------------------

ifndef CHECKS_MK
CHECKS_MK := 1

ifndef TILE_BUILD
include flow/tile.mk
endif

.PHONY: check-vt

PYTHON      ?= python3
VT_MAX_SLVT ?= 28
VT_DEF      ?= $(TILE_BUILD)/final.def

check-vt: final-tile
	$(PYTHON) tests/check_vt_share.py --def $(VT_DEF) --max-slvt $(VT_MAX_SLVT)

endif

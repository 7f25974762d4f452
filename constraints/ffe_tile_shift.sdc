# ----------------------------------------------------------------------------
# ffe_tile_shift.sdc    Tile constraints in scan shift mode
# ----------------------------------------------------------------------------

set clock_period 10000
source constraints/ffe_tile_clock.sdc

# Mode
# Shift mode: the scan enable is held high, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

source constraints/ffe_tile_ports.sdc

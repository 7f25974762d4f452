# ----------------------------------------------------------------------------
# ffe_tile_func.sdc    Tile constraints in functional mode
# ----------------------------------------------------------------------------

set clock_period 888
source constraints/ffe_tile_clock.sdc

# Mode
# Scan is off in mission mode: the scan enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ffe_tile_ports.sdc

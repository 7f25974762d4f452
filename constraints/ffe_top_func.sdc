# ----------------------------------------------------------------------------
# ffe_top_func.sdc    Top constraints in functional mode
# ----------------------------------------------------------------------------

set clock_period 888
set ring_period  10000
source constraints/ffe_top_clocks.sdc

# ---------------------------------------------------------------- Mode
# Mission mode holds scan off: the scan enable and test mode are low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ffe_top_ports.sdc
source constraints/ffe_top_crossings.sdc
source constraints/ffe_top_resets.sdc

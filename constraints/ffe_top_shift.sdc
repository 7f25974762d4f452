# ----------------------------------------------------------------------------
# ffe_top_shift.sdc    Top constraints in scan shift mode
# ----------------------------------------------------------------------------

set clock_period 10000
set ring_period  10000
source constraints/ffe_top_clocks.sdc

# ---------------------------------------------------------------- Mode
# Shift mode: every flop loads from its chain, and test mode passes the
# reset pins straight through the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ffe_top_ports.sdc
source constraints/ffe_top_crossings.sdc

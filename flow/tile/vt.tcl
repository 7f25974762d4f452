# ----------------------------------------------------------------------------
# vt.tcl    Tile threshold choice by slack on extracted wires
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/route.odb
source flow/common.tcl
source flow/vt_swap.tcl

# The swap is judged in the mission mode, whose gated clocks reach some
# registers earlier than with the scan controls free.
set ::clock_tree_built 1
read_constraints constraints/ffe_tile_func.sdc
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
report_power -scene TT > $reports/vt_power_before_tt.rpt

# ---------------------------------------------------------------- Swap
# Each cell keeps 20 ps of setup slack at the slow corner, and cells with
# over 300 ps, about a third of the period, move at once.
swap_to_regular_vt 20 300 {^(clk|scan_en|scan_mode)$}

# ---------------------------------------------------------------- Checks
foreach corner {SS TT FF} {
    set scene [sta::find_scene $corner]
    puts [format "vt: %s setup slack %.1f ps, hold slack %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_power -scene TT > $reports/vt_power_tt.rpt
write_db $out/vt.odb

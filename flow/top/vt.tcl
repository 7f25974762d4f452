# ----------------------------------------------------------------------------
# vt.tcl    Top threshold choice by slack on extracted wires
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/route.odb
source flow/top/session.tcl
source flow/vt_swap.tcl

# The swap is judged in the mission mode, whose gated clocks reach some
# registers earlier than with the scan controls free (the coefficient
# shadow registers by 50 ps at SS).
read_constraints constraints/ffe_top_func.sdc
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
report_power -scene TT > $reports/vt_power_before_tt.rpt

# ---------------------------------------------------------------- Swap
# As in the tile, with the same 20 ps of setup slack kept at each cell. The
# hold ECO follows, and regular Vt only adds delay to the paths it pads.
swap_to_regular_vt 20 300 {^(clk|ring_clk|scan_en|scan_mode)$}

# ---------------------------------------------------------------- Checks
foreach corner {SS TT FF} {
    set scene [sta::find_scene $corner]
    puts [format "vt: %s setup slack %.1f ps, hold slack %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_power -scene TT > $reports/vt_power_tt.rpt
write_db $out/vt.odb

# ----------------------------------------------------------------------------
# final_timing.tcl    Slack summary of a level on extracted wires
# ----------------------------------------------------------------------------

proc slack_line {label corner} {
    set scene [sta::find_scene $corner]
    format "%s %s: setup slack %.1f ps, TNS %.1f ps; hold slack %.1f ps, TNS %.1f ps" $label $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
}

# ---------------------------------------------------------------- Mission mode
set summary {}
foreach corner {SS TT FF} {
    lappend summary [slack_line mission $corner]
}

# ---------------------------------------------------------------- Scan controls free
# Hold is read again as in the repairs, which covers the shift paths.
unset_case_analysis [get_ports {scan_en scan_mode}]
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay min -group_path_count 20 \
        > $reports/final_hold_scan_[string tolower $corner].rpt
    lappend summary [slack_line "scan free" $corner]
}

# ---------------------------------------------------------------- Summary
report_design_area > $reports/final_area.rpt
lappend summary [exec cat $reports/final_area.rpt]
set summary_file [open $reports/final_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

# ----------------------------------------------------------------------------
# finish.tcl    Top fill, final checks, netlist and GDS
# ----------------------------------------------------------------------------

set design_top ffe_top
set design_db  $::env(FLOW_OUT)/eco.odb
source flow/common.tcl
source flow/top/views.tcl
source flow/checks.tcl
source flow/top/clock_figures.tcl
set out     $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

tool_step messages {}
set ::clock_tree_built 1
read_constraints constraints/ffe_top_func.sdc

# ---------------------------------------------------------------- Fill
# Plain fillers only, in each flavor that is placed: decaps carry M1 that can
# break spacing to the routed wires.
set fillers {}
foreach flavor $vt_read {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# ---------------------------------------------------------------- Checks
drt::check_drc -output_file $reports/final_drc.rpt
set report     [open $reports/final_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report
tool_step wiring_check
set antennas   [check_antennas -report_file $reports/final_antennas.rpt]
check_supplies
check_macros
puts "final: router violations $violations, wiring faults $faults, antenna violations $antennas"
if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "final: the routed top is not clean"
}

# ---------------------------------------------------------------- Layout files
# These are written before extraction, which would drop the router's patches.
# The GDS is streamed from the DEF afterwards.
set physical_only {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
write_db      $out/final.odb
write_def     $out/final.def
write_verilog -remove_cells $physical_only $out/final.v

# ---------------------------------------------------------------- Timing on extracted wires
# The mission mode holds the scan controls low. Hold is also read with them
# free, as in the repairs, which covers the shift paths.
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
proc slack_line {label corner} {
    set scene [sta::find_scene $corner]
    format "%s %s: setup slack %.1f ps, TNS %.1f ps; hold slack %.1f ps, TNS %.1f ps" $label $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
}

set summary {}
foreach corner {SS TT FF} {
    set name [string tolower $corner]
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        > $reports/final_setup_$name.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 > $reports/final_hold_$name.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/final_skew_$name.rpt
    report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/final_skew_$name.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/final_latency_$name.rpt
    lappend summary [slack_line mission $corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
clock_figures $reports/final_clock.rpt

unset_case_analysis [get_ports {scan_en scan_mode}]
foreach corner {SS FF} {
    report_checks -scenes $corner -path_delay min -group_path_count 20 \
        > $reports/final_hold_scan_[string tolower $corner].rpt
    lappend summary [slack_line "scan free" $corner]
}

report_design_area > $reports/final_area.rpt
lappend summary [exec cat $reports/final_area.rpt]
set summary_file [open $reports/final_summary.rpt w]
puts $summary_file [join $summary \n]
close $summary_file
puts [join $summary \n]

# ----------------------------------------------------------------------------
# finish.tcl    Top fill, final checks, netlist and GDS
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/eco_mend.odb
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_figures.tcl

tool_step messages {}
set ::clock_tree_built 1
read_constraints constraints/ffe_top_func.sdc

# ---------------------------------------------------------------- Fill, checks and layout files
source flow/final_layout.tcl

# ---------------------------------------------------------------- Timing on extracted wires
# The mission mode holds the scan controls low. Skew is given without and
# then with the tiles' inner latency.
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
foreach corner {SS TT FF} {
    set name [string tolower $corner]
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        > $reports/final_setup_$name.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 > $reports/final_hold_$name.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/final_skew_$name.rpt
    report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/final_skew_$name.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/final_latency_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
clock_figures $reports/final_clock.rpt

# ---------------------------------------------------------------- Summary
source flow/final_timing.tcl

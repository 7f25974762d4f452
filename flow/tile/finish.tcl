# ----------------------------------------------------------------------------
# finish.tcl    Tile fill, final checks, netlist and GDS
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/vt.odb
source flow/common.tcl

set ::clock_tree_built 1
read_constraints constraints/ffe_tile_func.sdc

# ---------------------------------------------------------------- Fill, checks and layout files
source flow/final_layout.tcl

# ---------------------------------------------------------------- Timing on extracted wires
# The mission mode holds the scan controls low.
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
foreach corner {SS TT FF} {
    set name [string tolower $corner]
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
        > $reports/final_setup_$name.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 > $reports/final_hold_$name.rpt
    report_clock_skew -scenes $corner -digits 1 > $reports/final_skew_$name.rpt
    report_clock_latency -scenes $corner -digits 1 > $reports/final_latency_$name.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt

# ---------------------------------------------------------------- Summary
source flow/final_timing.tcl

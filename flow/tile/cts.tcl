# ----------------------------------------------------------------------------
# cts.tcl    Tile clock tree and timing repair
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/place.odb
source flow/common.tcl

read_sdc constraints/ffe_tile_func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Clock tree
# The platform prices clock wires at 51 ohm/um, far above any layer the tree
# runs on (M4 to M6), so M5 is taken for its estimate. Skew is bounded well
# inside the 30 ps by which port registers may stray from the mean arrival,
# and the sink slew inside the 60 ps limit at the typical corner.
set_wire_rc -clock -layer M5

set cts_args [list -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
set cts_max_skew      20
set cts_max_sink_slew 50
tool_step clock_tree {clock_tree_synthesis {*}$cts_args}
report_cts -out_file $reports/cts_tree.rpt

# ---------------------------------------------------------------- Port budgets
# Budgets count from the mean arrival at the registers, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
read_constraints constraints/ffe_tile_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Repair
# Hold keeps 5 ps in hand for the top, whose flat timing reads the tile's
# inner hold paths a few picoseconds worse than the tile alone.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- Checks
read_constraints constraints/ffe_tile_func.sdc
check_constrained
check_supplies

# ---------------------------------------------------------------- Reports
estimate_parasitics -placement
foreach corner {SS TT FF} {
    report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_[string tolower $corner].rpt
    report_clock_skew -hold -scenes $corner -digits 1 >> $reports/cts_skew_[string tolower $corner].rpt
}
report_checks -scenes SS -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/cts_setup_ss.rpt
report_checks -scenes SS -path_delay min -group_path_count 20 > $reports/cts_hold_ss.rpt
report_checks -scenes FF -path_delay min -group_path_count 20 > $reports/cts_hold_ff.rpt
report_wns > $reports/cts_wns.rpt
report_tns > $reports/cts_tns.rpt
report_worst_slack -min > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
puts "cts: [exec cat $reports/cts_wns.rpt] [exec cat $reports/cts_tns.rpt] [exec cat $reports/cts_hold.rpt]\
[exec cat $reports/cts_area.rpt]"

write_db  $out/cts.odb
write_def $out/cts.def

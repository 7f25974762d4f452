# ----------------------------------------------------------------------------
# route.tcl    Tile global and detailed routing with repair
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/cts.odb
source flow/common.tcl

set ::clock_tree_built 1
read_constraints constraints/ffe_tile_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_wire_rc -clock -layer M5
tool_step route_setup {}

# ---------------------------------------------------------------- Global route
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# ---------------------------------------------------------------- Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_setup.rpt
report_worst_slack -min > $reports/groute_hold.rpt
puts "global route: [exec cat $reports/groute_setup.rpt], [exec cat $reports/groute_hold.rpt]"

# ---------------------------------------------------------------- Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
check_antennas -report_file $reports/route_antennas.rpt

# ---------------------------------------------------------------- Repair on extracted wires
# Every net is extracted exactly, as in the final reports.
set routed_setup_margin 0
set routed_hold_margin  5
tool_step routed_repair

write_db $out/route.odb

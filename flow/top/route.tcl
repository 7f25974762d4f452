# ----------------------------------------------------------------------------
# route.tcl    Top detailed routing with repair on extracted wires
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/groute.odb
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_figures.tcl
source flow/top/edge_padding.tcl

tool_step messages {}
set ::clock_tree_built 1
read_constraints constraints/ffe_top_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_wire_rc -clock -layer M5
tool_step route_setup {}
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------- Detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
check_antennas -report_file $reports/route_antennas.rpt
write_db $out/droute.odb

# ---------------------------------------------------------------- Clock tree on extracted wires
# The gated broadcast branches came out about 30 ps later on routed wires
# than the tree builder's estimate, and the south band's leaves earlier, so
# the port registers stood 30 ps off the mean. The routed tree is evened out
# before the last repair, which then mends the hold that this moves.
set clock_repair_skew 20
tool_step clock_repair

# ---------------------------------------------------------------- Repair on extracted wires
# Hold keeps 2 ps in hand against the extraction of sign-off.
set routed_setup_margin 0
set routed_hold_margin  2
tool_step routed_repair

write_db $out/route.odb

# ----------------------------------------------------------------------------
# route.tcl    Top global and detailed routing with repair
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/cts.odb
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

# ---------------------------------------------------------------- Global route
# M7 is the only signal layer over the tiles, and a third of its tracks lie
# under the chip's blockages from the floorplan. The route stops on any
# overflow.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# ---------------------------------------------------------------- Repair on global routes
# The repaired design is routed again in full. An incremental route kept the
# first route's crowding round the new buffers along the tile edges, and the
# detailed router then started from 150,000 violations, against 24,000 after
# a full route.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -1
pad_tile_edges
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion_repair.rpt -verbose

# ---------------------------------------------------------------- Setup on the final global routes
# Hold cells and the edge padding follow the first setup repair. With the
# scan chains stitched, that repair was also taken back where it cost hold on
# a chain's next flop, and on the new routes the coefficient broadcast into
# the tiles read up to 159 ps late (run 10, while hold stood at +5.6 ps).
# Setup is repaired once more on these routes, which reads +47.5 ps with
# hold unchanged, and the design is routed again in full.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion_final.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_setup.rpt
report_worst_slack -min > $reports/groute_hold.rpt
puts "global route: [exec cat $reports/groute_setup.rpt], [exec cat $reports/groute_hold.rpt]"
clock_figures $reports/groute_clock.rpt
write_db $out/groute_repaired.odb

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

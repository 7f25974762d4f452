# ----------------------------------------------------------------------------
# route.tcl    Top detailed routing with repair on extracted wires
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/groute.odb
source flow/top/session.tcl
source flow/top/clock_leaves.tcl

# ---------------------------------------------------------------- Clock leaves
# Registers that the repairs on global routes moved far from their leaf
# buffer move to a nearer leaf (flow/top/clock_leaves.tcl), and only the
# nets that change are routed again, with M2 to M6 derated as in the global
# route stage: a full global route after such a move gave 1,948 tracks of
# derated overflow where the stage's own gave 736, and 5 against the full
# capacity. At the worst corner 55 ps on these routes keeps sign-off's
# 60 ps at TT, and 45 um is about the radius of the tree builder's leaves.
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
estimate_parasitics -global_routing
mend_clock_leaves 55 45 $reports/clock_leaves.rpt
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $reports/clock_leaves_setup.rpt
report_worst_slack -min > $reports/clock_leaves_hold.rpt
puts "clock leaves: [exec cat $reports/clock_leaves_setup.rpt], [exec cat $reports/clock_leaves_hold.rpt]"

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

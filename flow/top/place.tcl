# ----------------------------------------------------------------------------
# place.tcl    Top placement, port buffers, repair and placed timing
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/floorplan.odb
source flow/common.tcl
source flow/top/views.tcl
source flow/top/active_nets.tcl

read_constraints constraints/ffe_top_func.sdc

# The macros and supply pins are checked as the floorplan gives them. Nothing
# here moves a macro, and the global connection of the transpose step would
# join an open supply pin to its net only after the grid was built without it.
check_macros
check_supplies

# The repairs buffer for the slew and load limits of the constraints and for
# timing alone. The router's crosstalk cures, which no limit asks for,
# buffered 15,073 nets into or over the tiles with 16,338 cells on release
# 1.1's global routes, and are left out.
tool_step repair_setup {}

# ---------------------------------------------------------------- Port and feed registers
source flow/top/port_registers.tcl
source flow/top/feed_registers.tcl
source flow/top/tracks.tcl
source flow/top/transpose.tcl

# ---------------------------------------------------------------- Global placement
# The tiles, the SRAMs, the port registers and the tile feed registers stay
# where they are; the rest of the top's cells are placed round them. The
# registers are then freed for legalization and repair.
global_placement -timing_driven -routability_driven -density 0.6
foreach inst $held { $inst setPlacementStatus PLACED }

# ---------------------------------------------------------------- Scan chains
# Stitched by location on the first global placement.
source flow/top/scan_stitch.tcl

# ---------------------------------------------------------------- Port buffers and repair
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------- Detailed placement
# A second round repairs the cells that the improvement moved, and the
# long paths between the bands, such as the capture read-back from the east
# SRAM to the west registers, which need repeaters.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# ---------------------------------------------------------------- Repair on global routes
# Long wires are buffered on global routes with M2 to M6 derated as in the
# global route stage, before the clock tree, so that the tree is built on
# the repaired placement and only setup and hold repair move cells after it.
tool_step route_setup {}
set_routing_layers -signal M2-M7 -clock M4-M7
set net_layers M4-M7
set layer_nets [active_nets]
tool_step net_layers
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design
detailed_placement
check_placement

# ---------------------------------------------------------------- Checks
check_constrained
check_supplies

write_db  $out/place.odb
write_def $out/place.def

# ---------------------------------------------------------------- Reports
estimate_parasitics -placement
# Setup binds at the slow corner, so the worst figures are its own.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

source flow/top/bands.tcl

# ----------------------------------------------------------------------------
# session.tcl    Session set-up of the top's routed stages
# ----------------------------------------------------------------------------
# The stage names its database in design_db first. The scan controls stay
# free, so that every repair also covers the shift paths.

source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_figures.tcl
source flow/top/edge_padding.tcl
source flow/top/hold_cells.tcl

# The timer notes that a tile's model cannot show its inputs switching
# together, which holds for every hardened block.
tool_step messages {}
set ::clock_tree_built 1
read_constraints constraints/ffe_top_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
set_wire_rc -clock -layer M5
tool_step route_setup {}
set_routing_layers -signal M2-M7 -clock M4-M7

# The active wires keep to M4 to M7 (flow/top/active_nets.tcl).
source flow/top/active_nets.tcl
set net_layers M4-M7
set layer_nets [active_nets]
tool_step net_layers

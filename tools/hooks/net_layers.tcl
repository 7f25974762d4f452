# net_layers.tcl    laypnr keeps the named nets to a range of routing layers
#
# The stage sets net_layers (such as M4-M7) and layer_nets (net names).
# Nets behind buffers added later take the range over.
set_net_routing -layers $net_layers [get_nets $layer_nets]
puts "net_layers: [llength $layer_nets] nets kept to $net_layers"

# clock_tree.tcl    Clock tree with laypnr's skew and sink slew bounds
#
# The stage sets cts_args (OpenROAD's options), cts_max_skew and
# cts_max_sink_slew (ps).
clock_tree_synthesis {*}$cts_args -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

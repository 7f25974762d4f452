# clock_repair.tcl    laypnr evens out a routed clock tree on extracted wires
#
# The stage sets clock_repair_skew (ps) and, where the register clock pins'
# slew must be mended too, clock_repair_slew (ps).
set clock_repair_options [list -max_skew $clock_repair_skew]
if {[info exists clock_repair_slew]} { lappend clock_repair_options -max_slew $clock_repair_slew }
repair_clock_tree {*}$clock_repair_options \
    -extract_args [list -exact -ext_model_file $platform_dir/rcx_patterns.rules]

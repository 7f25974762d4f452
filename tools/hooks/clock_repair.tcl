# clock_repair.tcl    laypnr evens out a routed clock tree on extracted wires
#
# The stage sets clock_repair_skew (ps).
repair_clock_tree -max_skew $clock_repair_skew \
    -extract_args [list -exact -ext_model_file $platform_dir/rcx_patterns.rules]

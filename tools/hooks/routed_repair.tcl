# routed_repair.tcl    laypnr's repair on extracted wires after detailed routing
#
# The stage sets routed_setup_margin and routed_hold_margin (ps).
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -exact -ext_model_file $platform_dir/rcx_patterns.rules]

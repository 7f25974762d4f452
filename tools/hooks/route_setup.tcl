# route_setup.tcl    laypnr reads the extraction rules once for its repairs
set_extraction_rules_file $platform_dir/rcx_patterns.rules

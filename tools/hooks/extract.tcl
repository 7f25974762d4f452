# extract.tcl    Extraction for timing, every net exact, with the rules of the platform
extract_parasitics -for_timing -exact -ext_model_file $platform_dir/rcx_patterns.rules

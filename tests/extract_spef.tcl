# ----------------------------------------------------------------------------
# extract_spef.tcl    Parasitics of one routed level for timing checks
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(SPEF_THREADS)] ? $::env(SPEF_THREADS) : 4}]

# ---------------------------------------------------------------- Abstracts
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(SPEF_MACRO_LEFS) {
    read_lef $lef
}

# The extractor takes its units from a Liberty file, any one will do.
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# ---------------------------------------------------------------- Extraction
# The extractor writes no file, and still exits 0, when the DEF has no
# routed wires, so an old SPEF is removed first and its absence is an error.
file delete -force $::env(SPEF_OUT)
read_def $::env(SPEF_DEF)
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)]} {
    error "extract_spef: no wires extracted from $::env(SPEF_DEF)"
}

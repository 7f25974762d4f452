# ----------------------------------------------------------------------------
# spef.tcl    Hand-off parasitics of one routed level
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level        $::env(HANDOFF_LEVEL)
set out          $::env(HANDOFF_OUT)
set raw          $::env(HANDOFF_WORK)/$level.spef
set_thread_count $::env(HANDOFF_THREADS)

source flow/hooks.tcl

# ---------------------------------------------------------------- Layout
# The routed database is extracted as the slow corner's view session
# extracts it, with that corner's cells loaded, so that the Liberty and these
# parasitics describe the same wires. The technology LEF has no resistance
# for the cuts, which the platform's RC settings give.
set lib_dir $platform_dir/lib/NLDM
set vt_used [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L"}]
foreach flavor [lsort -unique [concat $vt_used R]] {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_SS_nldm_*.lib.gz]] {
        if {[string match *250407* $file]} continue
        read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
read_db $::env(HANDOFF_DB)
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------- Extraction
# A database without routed wires gives no file and no error, so an old
# result is removed first and its absence stops the session.
file delete -force $raw
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
write_spef $raw
if {![file exists $raw] || [file size $raw] == 0} {
    error "spef: no parasitics extracted from $::env(HANDOFF_DB)"
}

# ---------------------------------------------------------------- Corners
# ASAP7 has a single set of extraction rules, so the three corners carry the
# same parasitics, and each file says so in its first line.
foreach corner {SS TT FF} {
    set source [open $raw]
    set target [open $out/${level}_$corner.spef w]
    puts $target "// ASAP7 has one extraction rule set, so the SS, TT and FF parasitics of $level are equal"
    fcopy $source $target
    close $source
    close $target
}
file delete $raw

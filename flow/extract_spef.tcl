# ----------------------------------------------------------------------------
# extract_spef.tcl    Parasitics of one routed level from its DEF
# ----------------------------------------------------------------------------
# OpenRCX extracts the DEF with the platform's rules. The cut layers keep the
# technology LEF's zero resistance unless SPEF_CUTS=platform, which gives them
# the via resistance of the platform's RC set-up (setRC.tcl, in kilohms a
# cut). The timing and power checks take the plain extraction; the hold
# ECO's readings take both (flow/top/eco_reading.tcl).

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [expr {[info exists ::env(SPEF_THREADS)] ? $::env(SPEF_THREADS) : 4}]
set cuts [expr {[info exists ::env(SPEF_CUTS)] ? $::env(SPEF_CUTS) : "none"}]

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

switch -- $cuts {
    platform {
        set count 0
        set setrc [open $platform_dir/setRC.tcl]
        foreach line [split [read $setrc] \n] {
            if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohms]} {
                [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
                puts [format "extract_spef: cut layer %s %.1f ohm" $layer [expr {$kohms * 1000.0}]]
                incr count
            }
        }
        close $setrc
        if {$count == 0} { error "extract_spef: no via resistance found in $platform_dir/setRC.tcl" }
    }
    none {}
    default { error "extract_spef: SPEF_CUTS must be platform or none" }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)]} {
    error "extract_spef: no wires extracted from $::env(SPEF_DEF)"
}

# ----------------------------------------------------------------------------
# session.tcl    One corner's libraries, routed level and parasitics
# ----------------------------------------------------------------------------

set level        $::env(HANDOFF_LEVEL)
set corner       $::env(FLOW_CORNER)
set out          $::env(HANDOFF_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set_thread_count $::env(HANDOFF_THREADS)
source flow/hooks.tcl
tool_step messages {}

# ---------------------------------------------------------------- Libraries
# One corner a session: with several loaded, a written view takes the slow
# corner's clock-to-output delays.
set vt_used [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L"}]
foreach flavor [lsort -unique [concat $vt_used R]] {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_${corner}_nldm_*.lib.gz]] {
        if {[string match *250407* $file]} continue
        read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
}

# The SRAMs have one typical view, which serves every corner.
if {$level eq "ffe_top"} {
    read_liberty $::env(TILE_VIEWS)/ffe_tile_$corner.lib
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x256.lib
}

# ---------------------------------------------------------------- Layout
read_db $::env(HANDOFF_DB)
read_spef $out/${level}_$corner.spef

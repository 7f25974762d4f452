# ----------------------------------------------------------------------------
# views.tcl    Tile abstract and timing view of one corner
# ----------------------------------------------------------------------------

set corner   $::env(FLOW_CORNER)
set out      $::env(FLOW_OUT)
set views    $out/views
set root     [pwd]
set threads  [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
source flow/checks.tcl
source flow/hooks.tcl
file mkdir $views

# ---------------------------------------------------------------- Libraries
# One corner only: with several loaded, every view takes the slow corner's
# clock-to-output delays.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set vt_used      [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L"}]
foreach flavor [lsort -unique [concat $vt_used R]] {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_${corner}_nldm_*.lib.gz]] {
        if {[string match *250407* $file]} continue
        read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
}
read_db $out/final.odb

# ---------------------------------------------------------------- Constraints
# The port drivers are left out of a run-time copy of the constraints, since
# the model would count the clock port's driver into every arc. The scan
# controls stay free so that the shift paths keep their arcs.
set copy_dir $views/sdc_$corner
file mkdir $copy_dir/constraints
foreach file [glob constraints/ffe_tile_*.sdc] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
    set channel [open $copy_dir/$file w]
    puts -nonewline $channel $text
    close $channel
}
set ::clock_tree_built 1
cd $copy_dir
read_constraints constraints/ffe_tile_func.sdc
cd $root
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Views
source $platform_dir/setRC.tcl
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
write_timing_model -library_name ffe_tile_$corner -cell_name ffe_tile $views/ffe_tile_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/ffe_tile.lef
}

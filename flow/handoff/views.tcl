# ----------------------------------------------------------------------------
# views.tcl    Top abstract and timing view of one corner
# ----------------------------------------------------------------------------

source flow/handoff/session.tcl
source flow/checks.tcl
set root [pwd]

# ---------------------------------------------------------------- Constraints
# The port drivers are left out of a run-time copy of the constraints, since
# the model would count the clock port's driver into every arc. The scan
# controls stay free so that the shift paths keep their arcs.
set copy_dir $::env(HANDOFF_WORK)/sdc_$corner
file mkdir $copy_dir/constraints
foreach file [glob constraints/ffe_top_*.sdc] {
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
read_constraints constraints/ffe_top_func.sdc
cd $root
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Views
write_timing_model -library_name ffe_top_$corner -cell_name ffe_top $out/ffe_top_$corner.lib

# The abstract is written shape by shape, and M1 to M6 are then closed over
# the whole outline (lef_obstructions.py). The writer also gives the block's
# routing obstructions as shapes, so the floorplan's M7 columns (its M7
# obstructions over the full height) are taken out of this session's block
# first, which leaves them open to the chip. The session writes no database.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set columns 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
            odb::dbObstruction_destroy $obstruction
            incr columns
        }
    }
    if {$columns == 0} { error "views: no M7 column obstruction in the block" }
    puts "views: $columns M7 columns left open in the abstract"
    write_abstract_lef $::env(HANDOFF_WORK)/ffe_top_shapes.lef
}

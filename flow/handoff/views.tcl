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
# the whole outline (lef_obstructions.py), so that the M7 tracks kept free for
# the chip stay open.
if {$corner eq "SS"} {
    write_abstract_lef $::env(HANDOFF_WORK)/ffe_top_shapes.lef
}

# ----------------------------------------------------------------------------
# power.tcl    Power of a routed level from simulated activity
# ----------------------------------------------------------------------------

set level $::env(POWER_LEVEL)
set out   $::env(POWER_OUT)
set saif  $::env(POWER_SAIF)
set scope $::env(POWER_SCOPE)

if {$level ni {top tile}} { error "power: POWER_LEVEL must be top or tile" }
foreach file [list $saif $::env(POWER_TILE_NETLIST) $::env(POWER_TILE_SPEF)] {
    if {![file exists $file]} { error "power: $file is missing" }
}

# ---------------------------------------------------------------- Libraries
source flow/libraries.tcl
if {$level eq "top"} {
    foreach corner $corners {
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    }
}

# ---------------------------------------------------------------- Netlists and parasitics
# Each tile enters as its routed netlist with its own parasitics, so that
# its cells take the activity of their instance.
read_verilog $::env(POWER_TILE_NETLIST)
if {$level eq "top"} {
    read_verilog $::env(POWER_TOP_NETLIST)
    link_design ffe_top
    read_sdc constraints/ffe_top_func.sdc
    read_spef $::env(POWER_TOP_SPEF)
    foreach cell [get_cells * -filter "ref_name == ffe_tile"] {
        read_spef -path [get_full_name $cell] $::env(POWER_TILE_SPEF)
    }
} else {
    link_design ffe_tile
    read_sdc constraints/ffe_tile_func.sdc
    read_spef $::env(POWER_TILE_SPEF)
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- Activity
read_saif -scope $scope $saif

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set file [open $out/activity.rpt w]
puts $file $annotation
close $file
puts $annotation

# Pins that the file leaves out would fall back to the default activity,
# so the run stops below 95% of the pins read from the file.
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated]} {
    error "power: no pin took its activity from $saif"
}
set unannotated 0
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
puts [format "power: %d of %d pins annotated (%.2f%%)" $annotated [expr {$annotated + $unannotated}] $share]
if {$share < 95.0} { error "power: only [format %.2f $share]% of the pins annotated" }

# ---------------------------------------------------------------- Reports
# Every leaf cell, those inside the tiles included, gets a line of its own.
report_power -corner TT -digits 6 > $out/power.rpt
report_power -corner TT -digits 6 -instances [get_cells *] > $out/instances.rpt
report_power -corner TT -digits 4

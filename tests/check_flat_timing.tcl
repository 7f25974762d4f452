# ----------------------------------------------------------------------------
# check_flat_timing.tcl    Flat setup and hold through both levels
# ----------------------------------------------------------------------------

set level $::env(FLAT_LEVEL)
set out   $::env(FLAT_OUT)

if {$level ni {top tile}} { error "check_flat_timing: FLAT_LEVEL must be top or tile" }

# ---------------------------------------------------------------- Libraries
# The flow's own cell libraries, and the SRAMs' typical view at every corner
source flow/libraries.tcl
if {$level eq "top"} {
    foreach corner $corners {
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    }
}

# ---------------------------------------------------------------- Netlists
# The clock trees are built, so port budgets count from the registers' mean
# arrival as in sign-off.
set clock_tree_built 1
# Every tile enters as its routed netlist with its own parasitics, so paths
# that cross the tile boundary are timed from register to register.
read_verilog $::env(FLAT_TILE_NETLIST)
if {$level eq "top"} {
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design ffe_top
    read_sdc constraints/ffe_top_func.sdc
    read_spef $::env(FLAT_TOP_SPEF)
    foreach cell [get_cells * -filter "ref_name == ffe_tile"] {
        read_spef -path [get_full_name $cell] $::env(FLAT_TILE_SPEF)
    }
} else {
    link_design ffe_tile
    read_sdc constraints/ffe_tile_func.sdc
    read_spef $::env(FLAT_TILE_SPEF)
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- Slack
# Setup at the slow corner, hold at the slow and the fast one. Setup fails
# below zero; hold fails below the margin that the Tradewind-FFE
# Specification, section 12, keeps in flat timing (+3.0 ps), which
# FLAT_HOLD_MARGIN_PS can only raise.
set hold_margin 3.0
if {[info exists ::env(FLAT_HOLD_MARGIN_PS)]} {
    set given $::env(FLAT_HOLD_MARGIN_PS)
    if {![string is double -strict $given] || $given < $hold_margin} {
        error "check_flat_timing: FLAT_HOLD_MARGIN_PS must be a number of at least $hold_margin"
    }
    set hold_margin $given
}
set checks [list {SS max setup 0.0} [list SS min hold $hold_margin] [list FF min hold $hold_margin]]
set lines  {}
set failed 0
file mkdir $out
# The figure is the worst slack of the corner over every path group; the
# report holds the five worst paths of each group. (The check first took the
# slack of the first path in the report, which belongs to the first group,
# and so read a crossing's max_delay path as the worst setup at SS.)
foreach check $checks {
    lassign $check corner delay name bound
    sta::redirect_string_begin
    report_checks -scenes $corner -path_delay $delay -group_path_count 5 -sort_by_slack \
        -format full_clock_expanded
    set paths [sta::redirect_string_end]
    set file [open $out/flat_${level}_${name}_${corner}.rpt w]
    puts $file $paths
    close $file
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $delay]]
    if {![regexp {slack} $paths] || ![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend lines "$name $corner: no path reported"
        set failed 1
        continue
    }
    set verdict [expr {$slack < $bound ? "FAIL" : "pass"}]
    if {$slack < $bound} { set failed 1 }
    lappend lines [format "%-5s %s: worst slack %8.2f ps (at least %.1f)  %s" $name $corner $slack $bound $verdict]
}

set summary [open $out/flat_$level.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
if {$failed} {
    puts "check_flat_timing: FAIL"
    exit 1
}
puts "check_flat_timing: pass"

# ----------------------------------------------------------------------------
# eco_mend.tcl    Second hold ECO round, against sign-off's and flat timing's readings
# ----------------------------------------------------------------------------
# The first round (flow/top/eco.tcl) brings every hold end to
# ECO_HOLD_MARGIN_PS on the router's own extraction. That extraction spreads
# a wire's capacitance along it otherwise than OpenRCX, which sign-off and
# the flat timing check both use (the router's cut layers also take their
# resistance from the rules, not from the database), so the three readings of
# an end part by a few picoseconds, and by more where a capture clock runs
# through long branches (up to 19 ps on the top's ends in run 100).
#
# flow/top/eco_reading.tcl reads the first round's layout as the two checks
# do: hold at FF, setup at SS, with the scan controls held low and free.
# Wherever such a reading puts a hold end under the margin, the end's capture
# clock pins get the difference between the repair's reading and the lower
# of the other two as extra hold uncertainty, so that the repair sees the end
# as the checks do, and the hold repair runs again to the same margin. Ends
# whose setup the sign-off reading puts under ECO_SETUP_GUARD_PS get the
# difference in setup uncertainty the same way, so that no hold cell takes
# the checks' setup below zero. The uncertainties are the repair's alone:
# the constraints and sign-off keep the clocks' own.

set design_db $::env(FLOW_OUT)/eco.odb
source flow/top/session.tcl
source flow/top/hold_ends.tcl

set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 11}]
set eco_setup_guard  [expr {[info exists ::env(ECO_SETUP_GUARD_PS)] ? $::env(ECO_SETUP_GUARD_PS) : 60}]
set readings         $::env(ECO_READINGS)
# The clocks' own uncertainties (constraints/ffe_top_clocks.sdc); the check
# after the uncertainties are set stops the stage if they differ.
set clock_hold_uncertainty  8
set clock_setup_uncertainty 27

tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}

# ---------------------------------------------------------------- Readings
# Mode free is the session's own state, func the mission mode's case
# analysis. Once the gaps are in force, they are set again after the
# constraints are read.
set mode_now free
set gaps_active 0
proc set_mode {mode} {
    global mode_now gaps_active
    if {$mode eq $mode_now} return
    if {$mode eq "func"} {
        read_constraints constraints/ffe_top_func.sdc
        if {$gaps_active} apply_gaps
    } else {
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set mode_now $mode
}
proc own_readings {label} {
    global reports
    set own {}
    foreach mode {free func} {
        set_mode $mode
        write_end_slacks $reports/eco_mend_${label}_hold_$mode.tsv -scenes FF -path_delay min
        write_end_slacks $reports/eco_mend_${label}_setup_$mode.tsv -scenes SS -path_delay max
        dict set own hold $mode  [read_end_slacks $reports/eco_mend_${label}_hold_$mode.tsv]
        dict set own setup $mode [read_end_slacks $reports/eco_mend_${label}_setup_$mode.tsv]
    }
    return $own
}
set own [own_readings before]

set other {}
foreach mode {free func} {
    dict set other alone_hold $mode  [read_end_slacks ${readings}_alone_hold_FF_$mode.tsv]
    dict set other flat_hold $mode   [read_end_slacks ${readings}_flat_hold_FF_$mode.tsv]
    dict set other alone_setup $mode [read_end_slacks ${readings}_alone_setup_SS_$mode.tsv]
}

# ---------------------------------------------------------------- Differences
# Clock pins of each register, SRAM and tile, by instance.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
proc instance_of {end} {
    if {![regexp {^(.+)/[^/]+$} $end -> instance]} { return "" }
    return $instance
}

# gaps: instance -> {hold GAP setup GAP}, the largest over its ends and modes.
set gaps {}
set at_ports {}
set hold_ends 0
set setup_ends 0
foreach mode {free func} {
    set own_hold [dict get $own hold $mode]
    dict for {end own_slack} $own_hold {
        set lowest {}
        foreach kind {alone_hold flat_hold} {
            set table [dict get $other $kind $mode]
            if {[dict exists $table $end]} { lappend lowest [dict get $table $end] }
        }
        if {![llength $lowest]} continue
        set lowest [tcl::mathfunc::min {*}$lowest]
        set gap [expr {$own_slack - $lowest}]
        if {$lowest >= $eco_hold_margin || $gap <= 0} continue
        set instance [instance_of $end]
        if {![dict exists $clock_pins $instance]} { lappend at_ports $end; continue }
        incr hold_ends
        if {![dict exists $gaps $instance hold] || $gap > [dict get $gaps $instance hold]} {
            dict set gaps $instance hold $gap
        }
    }
    set own_setup [dict get $own setup $mode]
    set table [dict get $other alone_setup $mode]
    dict for {end own_slack} $own_setup {
        if {![dict exists $table $end]} continue
        set reading [dict get $table $end]
        set gap [expr {$own_slack - $reading}]
        if {$reading >= $eco_setup_guard || $gap <= 0} continue
        set instance [instance_of $end]
        if {![dict exists $clock_pins $instance]} { lappend at_ports $end; continue }
        incr setup_ends
        if {![dict exists $gaps $instance setup] || $gap > [dict get $gaps $instance setup]} {
            dict set gaps $instance setup $gap
        }
    }
}

proc apply_gaps {} {
    global gaps clock_pins clock_hold_uncertainty clock_setup_uncertainty
    dict for {instance gap} $gaps {
        set pins [dict get $clock_pins $instance]
        if {[dict exists $gap hold]} {
            set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + [dict get $gap hold]}] $pins
        }
        if {[dict exists $gap setup]} {
            set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + [dict get $gap setup]}] $pins
        }
    }
}

set listing [open $reports/eco_mend_gaps.rpt w]
puts $listing "hold margin $eco_hold_margin ps, setup guard $eco_setup_guard ps"
puts $listing "ends under the hold margin in a reading: $hold_ends; under the setup guard: $setup_ends"
puts $listing "ends at ports, not adjusted: [llength [lsort -unique $at_ports]] [lsort -unique $at_ports]"
puts $listing "instance\thold gap ps\tsetup gap ps"
dict for {instance gap} $gaps {
    puts $listing [format "%s\t%s\t%s" $instance \
        [expr {[dict exists $gap hold] ? [format %.2f [dict get $gap hold]] : "-"}] \
        [expr {[dict exists $gap setup] ? [format %.2f [dict get $gap setup]] : "-"}]]
}
close $listing
puts "eco_mend: $hold_ends hold ends and $setup_ends setup ends on [dict size $gaps] instances"
if {[llength $at_ports]} {
    error "eco_mend: ends at ports under the margin in a reading: [lsort -unique $at_ports]"
}

# ---------------------------------------------------------------- Check of the uncertainties
# With the gaps set, the repair's reading of each adjusted hold end must lie
# at or under the lower of the other readings in both modes.
apply_gaps
set gaps_active 1
set adjusted [own_readings adjusted]
set worst_excess -1e9
foreach mode {free func} {
    dict for {end own_slack} [dict get $adjusted hold $mode] {
        set instance [instance_of $end]
        if {![dict exists $gaps $instance hold]} continue
        set lowest {}
        foreach kind {alone_hold flat_hold} {
            set table [dict get $other $kind $mode]
            if {[dict exists $table $end]} { lappend lowest [dict get $table $end] }
        }
        if {![llength $lowest] || [tcl::mathfunc::min {*}$lowest] >= $eco_hold_margin} continue
        set excess [expr {$own_slack - [tcl::mathfunc::min {*}$lowest]}]
        if {$excess > $worst_excess} { set worst_excess $excess }
    }
}
puts [format "eco_mend: adjusted reading over the lower reading by at most %.2f ps" $worst_excess]
if {$worst_excess > 0.05} {
    error "eco_mend: the adjusted reading lies over the others; the clocks' uncertainties are not 8 and 27 ps"
}

# ---------------------------------------------------------------- Repair
proc hold_line {label} {
    set fields {}
    foreach corner {SS TT FF} {
        lappend fields [format "%s %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
    }
    format "eco_mend %s: hold %s ps; setup SS %.1f ps; %d cells" $label [join $fields ", "] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] \
        [llength [[ord::get_db_block] getInsts]]
}
set count_before [llength [[ord::get_db_block] getInsts]]
set_mode free
set before [hold_line "before, adjusted"]
puts $before

set routed_setup_margin 0
set routed_hold_margin  $eco_hold_margin
use_hold_cells
tool_step routed_repair
set_mode func
tool_step routed_repair
use_repair_cells
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
set mission [hold_line "mission, adjusted"]
puts $mission
set_mode free
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
set after [hold_line "after, adjusted"]
puts $after

set summary [open $reports/eco_mend_summary.rpt w]
puts $summary "hold margin $eco_hold_margin ps; [dict size $gaps] instances adjusted"
puts $summary $before
puts $summary $mission
puts $summary $after
puts $summary "cells added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]"
close $summary

write_db  $out/eco_mend.odb
# The readings of the mended layout time the DEF and the netlist.
write_def $out/eco_mend.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $out/eco_mend.v

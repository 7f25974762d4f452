# ----------------------------------------------------------------------------
# sdc.tcl    Standalone hand-off constraints of one level at one corner
# ----------------------------------------------------------------------------

source flow/handoff/session.tcl
set modes {func shift}

# ---------------------------------------------------------------- Constraints as records
# A mode's constraints run in an interpreter of their own, in which every
# SDC command only records its words and an object query returns its own
# text. The sign-off helper is not sourced there: its mean clock arrival
# comes back as the marker -mean_arrival CLOCK, which the budgets below
# turn into a number. A command that is not listed stops the session.
set sdc_commands {
    create_clock create_generated_clock set_propagated_clock set_clock_uncertainty
    set_clock_latency set_clock_groups set_timing_derate set_case_analysis
    set_driving_cell set_load set_max_transition set_max_fanout
    set_input_delay set_output_delay set_max_delay set_min_delay
    set_false_path set_multicycle_path set_disable_timing
}
set sdc_queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
}

proc record {command args} {
    lappend ::records [list $::comment [list $command {*}$args]]
    set ::comment ""
    return ""
}

# A query returns a token such as @3, one list element, so that lists of
# queries (concat) keep their parts. The words write each query out again.
proc query {command args} {
    set words [list $command]
    foreach arg $args {
        if {[string match -* $arg] || [regexp {^[A-Za-z0-9_.*/]+$} $arg]} {
            lappend words $arg
        } else {
            lappend words "{[join $arg { }]}"
        }
    }
    lappend ::queries "\[[join $words { }]\]"
    return @[expr {[llength $::queries] - 1}]
}

proc mean_marker {clock} {
    return [list -clock $clock -mean_arrival $clock]
}

# Commands run one at a time, so that the comment above one goes with the
# next command that records anything. Rules, banners and bare labels are left
# out, since the hand-off file has headings of its own.
proc source_constraints {child file} {
    if {[string match /opt/signoff/* $file]} return
    set channel [open $file]
    set text [read $channel]
    close $channel
    set comment ""
    set command ""
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        set trimmed [string trim $command]
        set command ""
        if {$trimmed eq ""} {
            set comment ""
        } elseif {[string index $trimmed 0] eq "#"} {
            set label [expr {[llength [string range $trimmed 1 end]] <= 3 && ![string match *. $trimmed]}]
            if {![regexp {^#\s*-{8}} $trimmed] && !$label} { append comment $trimmed \n }
        } else {
            set ::comment $comment
            $child eval $trimmed
            set comment $::comment
            set ::comment ""
        }
    }
}

proc mode_records {file} {
    set ::records {}
    set ::comment ""
    set ::queries {}
    set child [interp create]
    foreach command $::sdc_commands { $child alias $command record $command }
    foreach command $::sdc_queries  { $child alias $command query $command }
    $child alias at_mean_arrival mean_marker
    $child alias source source_constraints $child
    source_constraints $child $file
    interp delete $child
    return $::records
}

# ---------------------------------------------------------------- Words
proc number {value} {
    set text [format %.3f $value]
    regsub {\.?0+$} $text {} text
    if {$text in {"" "-"}} { set text 0 }
    return $text
}

proc sdc_word {word} {
    if {[regexp {^@\d+( @\d+)*$} $word]} {
        set texts [lmap token $word {lindex $::queries [string range $token 1 end]}]
        if {[llength $texts] == 1} { return [lindex $texts 0] }
        return "\[concat [join $texts { }]\]"
    }
    if {[string is double -strict $word]} { return [number $word] }
    if {[regexp {^[-A-Za-z0-9_.*/]+$} $word]} { return $word }
    return "{$word}"
}

proc sdc_line {record} {
    join [lmap word $record {sdc_word $word}] { }
}

# ---------------------------------------------------------------- Mean arrivals
# The mean clock arrival over the clock's own registers, the tiles and
# SRAMs left out, early and late, on the propagated tree. The budgets of the
# committed constraints count from it.
proc mean_arrivals {clock} {
    set early 0.0
    set late  0.0
    set count 0
    set arrivals {}
    set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
    foreach pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *_ASAP7_75t_* $cell]} continue
        set pin_early [get_property $pin arrival_min_rise]
        set pin_late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $pin_early] || ![string is double -strict $pin_late]} continue
        if {abs($pin_late) > 1e6} continue
        set early [expr {$early + $pin_early}]
        set late  [expr {$late + $pin_late}]
        incr count
        lappend arrivals [list [get_full_name $pin] $pin_early $pin_late]
    }
    if {$count == 0} { error "sdc: clock $clock reaches no register" }
    set early [expr {$early / $count}]
    set late  [expr {$late / $count}]

    # The register nearest the mean, for comparison with the reference pin
    # of a sign-off run.
    set best ""
    set nearest ""
    foreach item $arrivals {
        lassign $item name pin_early pin_late
        set distance [expr {abs($pin_early - $early) + abs($pin_late - $late)}]
        if {$best eq "" || $distance < $best} { set best $distance; set nearest $name }
    }
    return [dict create early $early late $late count $count nearest $nearest]
}

# ---------------------------------------------------------------- Clocks and mode
# The clock tree is timed with the main mode's clocks, drivers, loads and
# derates. The budgets and exceptions play no part in it.
set main_records [mode_records constraints/${level}_[lindex $modes 0].sdc]
foreach item $main_records {
    set record [lindex $item 1]
    if {[lindex $record 0] in {set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path}} continue
    eval [sdc_line $record]
}
set_propagated_clock [all_clocks]

set means {}
foreach clock [lmap object [all_clocks] {get_property $object full_name}] {
    set mean [mean_arrivals $clock]
    dict set means $clock $mean
    puts [format "sdc: %s at %s: %d registers, mean arrival %.3f early, %.3f late, nearest %s" \
        $clock $corner [dict get $mean count] [dict get $mean early] [dict get $mean late] [dict get $mean nearest]]
}

# ---------------------------------------------------------------- Budgets
# A delay against the mean arrival becomes one against the clock port. An
# input is launched at the mean arrival, late for -max and early for -min.
# An output is captured there, early for -max and late for -min, so that
# arrival is taken off its delay.
proc port_delay {record means} {
    set command [lindex $record 0]
    set words {}
    set value ""
    set clock ""
    set bound ""
    set rest [lrange $record 1 end]
    for {set index 0} {$index < [llength $rest]} {incr index} {
        set word [lindex $rest $index]
        switch -- $word {
            -mean_arrival { set clock [lindex $rest [incr index]]; continue }
            -max - -min   { set bound $word }
        }
        if {$value eq "" && [string is double -strict $word]} {
            set value $word
            continue
        }
        lappend words $word
    }
    if {$clock eq ""} { return [sdc_line $record] }
    if {$bound eq ""} { error "sdc: $command against the mean arrival needs -max or -min" }
    set mean [dict get $means $clock]
    set edge [expr {($command eq "set_input_delay") == ($bound eq "-max") ? "late" : "early"}]
    set arrival [dict get $mean $edge]
    set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set line [sdc_line [list $command [number $delay] {*}$words]]
    return [format "%s ;# %s ps from the %s mean" $line [number $value] $edge]
}

# ---------------------------------------------------------------- Files
set sections {
    Clocks                {create_clock create_generated_clock set_propagated_clock set_clock_uncertainty set_clock_latency set_clock_groups}
    "On-chip variation"   {set_timing_derate}
    Mode                  {set_case_analysis set_disable_timing}
    "Drivers and loads"   {set_driving_cell set_load set_max_transition set_max_fanout}
    Budgets               {set_input_delay set_output_delay}
    Exceptions            {set_max_delay set_min_delay set_false_path set_multicycle_path}
}

proc ruled {title} {
    return "# [string repeat - 64] $title"
}

set placed [concat {*}[dict values $sections]]

foreach mode $modes {
    set records [mode_records constraints/${level}_$mode.sdc]
    foreach item $records {
        set command [lindex $item 1 0]
        if {$command ni $placed} { error "sdc: $command has no section in the hand-off file" }
    }
    set name ${level}_${mode}_$corner.sdc
    set lines {}
    lappend lines "# [string repeat - 76]"
    lappend lines "# $name    $level hand-off constraints, $mode mode at $corner"
    lappend lines "# [string repeat - 76]"
    lappend lines ""
    lappend lines "# Times are in ps and capacitances in fF, as in the ASAP7 libraries."

    foreach {title commands} $sections {
        set body {}
        foreach item $records {
            lassign $item comment record
            if {[lindex $record 0] ni $commands} continue
            if {$title eq "Budgets"} {
                lappend body [port_delay $record $means]
                continue
            }
            if {$comment ne ""} {
                if {$body ne ""} { lappend body "" }
                lappend body [string trimright $comment \n]
            }
            lappend body [sdc_line $record]
        }
        if {$title eq "Clocks"} {
            lappend body "set_propagated_clock \[all_clocks\]"
        }
        if {$body eq ""} continue
        lappend lines "" [ruled $title]
        if {$title eq "Budgets"} {
            lappend lines "# Every delay counts from the clock port. The budget after each line is the"
            lappend lines "# committed one, which sign-off counts from the mean clock arrival at the"
            lappend lines "# clock's registers (tiles and SRAMs aside) at $corner, on the propagated tree"
            lappend lines "# with these parasitics and derates. That mean is added to inputs and taken"
            lappend lines "# off outputs, late for input -max and output -min and early otherwise:"
            dict for {clock mean} $means {
                lappend lines [format "#   %-9s %8.3f ps early, %8.3f ps late, over %d registers" \
                    $clock [dict get $mean early] [dict get $mean late] [dict get $mean count]]
            }
        }
        lappend lines {*}$body
    }

    set channel [open $out/$name w]
    puts $channel [join $lines \n]
    close $channel
    puts "sdc: wrote $out/$name, [llength $records] commands"
}

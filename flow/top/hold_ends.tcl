# ----------------------------------------------------------------------------
# hold_ends.tcl    Worst slack of every timing end, written and read as a table
# ----------------------------------------------------------------------------
# The ECO stages of the top compare the repair's own reading of each end with
# the readings of flow/top/eco_reading.tcl, end by end. A table holds one line
# for each end, "END<tab>SLACK_PS", in the timer's time unit (ps here).

# Writes the worst path of each end of the given check to FILE; the options
# (such as -scenes FF -path_delay min) go to report_checks.
proc write_end_slacks {file args} {
    set report $file.rpt
    report_checks {*}$args -format end -group_path_count 10000000 -endpoint_path_count 1 > $report
    set table [open $file w]
    set ends 0
    set in_table 0
    set source [open $report]
    foreach line [split [read $source] \n] {
        if {[regexp {^(min_delay|max_delay)/(hold|setup) group } $line]} { set in_table 1; continue }
        if {!$in_table || [regexp {^\s*$|^-+$|^\s*(Required|Endpoint)} $line]} continue
        if {[regexp {^Warning} $line]} continue
        if {![regexp {^(\S+) (?:\(\S+\) )?\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> end required actual slack]} {
            close $source
            close $table
            error "write_end_slacks: line not understood in $report: $line"
        }
        puts $table "$end\t$slack"
        incr ends
    }
    close $source
    close $table
    if {$ends == 0} { error "write_end_slacks: no end in $report" }
    return $ends
}

# Writes the worst slack of each of the top's own register data pins and
# output ports that lies under REACH (ps) for SIDE min (hold) or max (setup)
# to FILE, from the timer's pin slacks, which take the worst over the corners
# loaded. A pin inside a tile (a second "/" in its name, when the tiles are
# read as netlists) is left out: the top's ECO does not reach it.
proc write_pin_slacks {file side reach} {
    set table [open $file w]
    set ends 0
    set timed 0
    foreach pin [concat [all_registers -data_pins] [all_outputs]] {
        if {[regexp {/.*/} [get_full_name $pin]]} continue
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack]} {
            close $table
            error "write_pin_slacks: slack of [get_full_name $pin] not understood: $slack"
        }
        if {abs($slack) > 1e6} continue
        incr timed
        if {$slack >= $reach} continue
        puts $table "[get_full_name $pin]\t[format %.2f $slack]"
        incr ends
    }
    close $table
    if {$timed == 0} { error "write_pin_slacks: no timed end" }
    return $ends
}

# Reads a table into a dict of end to worst slack.
proc read_end_slacks {file} {
    set slacks {}
    set source [open $file]
    foreach line [split [read $source] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+)\t(-?[0-9.]+)$} $line -> end slack]} {
            close $source
            error "read_end_slacks: line not understood in $file: $line"
        }
        if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
            dict set slacks $end $slack
        }
    }
    close $source
    if {[dict size $slacks] == 0} { error "read_end_slacks: no end in $file" }
    return $slacks
}

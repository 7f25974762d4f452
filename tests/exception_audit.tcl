# ----------------------------------------------------------------------------
# exception_audit.tcl    Endpoints covered by each top timing exception
# ----------------------------------------------------------------------------

set mode     $::env(AUDIT_MODE)
set out      $::env(AUDIT_OUT)
set sdc_file [expr {[info exists ::env(AUDIT_SDC)] ? $::env(AUDIT_SDC) : "constraints/ffe_top_$mode.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set_thread_count 1

proc audit_fail {message} {
    puts "exception_audit: FAIL: $message"
    exit 1
}

proc must_read {file} {
    if {![file readable $file]} { audit_fail "cannot read $file" }
    return $file
}

if {$mode ni {func shift}} { audit_fail "AUDIT_MODE must be func or shift" }
must_read $sdc_file

# ---------------------------------------------------------------- Libraries
foreach flavor {L R} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_SS_nldm_*.lib.gz]]
    if {[llength $files] == 0} { audit_fail "no ${flavor}VT libraries in $lib_dir" }
    foreach file $files {
        if {[string match *250407* $file]} continue
        read_liberty $file
    }
    read_liberty [must_read $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib]
}
read_liberty [must_read $lib_dir/fakeram_256x64.lib]
read_liberty [must_read $lib_dir/fakeram7_256x256.lib]
read_liberty [must_read build/tile/views/ffe_tile_SS.lib]

# ---------------------------------------------------------------- Routed top
# The routed database is written in a newer schema than this OpenROAD reads,
# so the top is taken from its DEF, which holds the same placement and nets.
read_lef [must_read $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R} {
    read_lef [must_read $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
read_lef [must_read build/tile/views/ffe_tile.lef]
read_lef [must_read $platform/lef/fakeram_256x64.lef]
read_lef [must_read $platform/lef/fakeram7_256x256.lef]
read_def [must_read build/top/final.def]
if {[llength [get_cells *]] == 0} { audit_fail "no instances in build/top/final.def" }

# ---------------------------------------------------------------- Exception capture
# Each exception and case analysis is recorded with its file and line and
# then applied as written.
set exceptions {}

# A sourced file gives its line through info frame. The mode's own file is
# read by the timer command by command, so its line is found by the text of
# the command.
proc caller_line {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
            return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
    }
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "eval" || ![dict exists $frame proc]} continue
        if {[dict get $frame proc] ne "::sta::include_file"} continue
        set text [string trim [dict get $frame cmd]]
        set stream [open $::sdc_file]
        set lines [split [read $stream] \n]
        close $stream
        set index [lsearch -exact [lmap line $lines {string trim $line}] $text]
        if {$index >= 0} { return "[file tail $::sdc_file]:[expr {$index + 1}]" }
    }
    return "unknown"
}

foreach command {set_max_delay set_false_path set_case_analysis} {
    rename ::$command ::audit_applied_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        lappend ::exceptions [list COMMAND [caller_line] $args]
        uplevel 1 [linsert $args 0 ::audit_applied_COMMAND]
    }]
}

set clock_tree_built 1
sta::redirect_string_begin
set read_error [catch {read_sdc [must_read $sdc_file]} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} { audit_fail "reading $sdc_file: $message" }
if {[regexp -line {^.*(not found|No valid objects|matches nothing).*$} $sdc_log unmatched]} {
    audit_fail "$sdc_file names an object that does not exist ($unmatched)"
}
if {[llength $exceptions] == 0} { audit_fail "$sdc_file holds no exception" }
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- Endpoint kinds
set kinds {sync bridge register icg reset port macro cut}

proc endpoint_kind {pin} {
    if {[$pin is_top_level_port]} { return port }
    set instance  [$pin instance]
    set name      [get_full_name $instance]
    set master    [get_property $instance ref_name]
    set port_name [get_property $pin lib_pin_name]
    if {[string match {ffe_tile} $master] || [string match {fakeram*} $master]} {
        if {[string match {*rst*} $port_name]} { return reset }
        return macro
    }
    if {[string match {ICG*} $master]} { return icg }
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} { return cut }
    if {[regexp {^u_reset_(main|ring)\.sync_q\[0\]} $name] || [regexp {\.stage_first} $name]} { return sync }
    if {[regexp {^u_bridge\.(command_(write|address|data)|response_(status|data))} $name]} { return bridge }
    return register
}

# ---------------------------------------------------------------- Path filters
# Only the options that select paths are passed on to the path search.
proc path_filter {arguments} {
    set filter {}
    set flags  {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -exact -- $word {
            -from - -to - -through {
                incr index
                set objects [lindex $arguments $index]
                if {[llength $objects] == 0} { error "$word names nothing" }
                lappend filter $word $objects
            }
            -rise_from - -fall_from { incr index; lappend filter -from [lindex $arguments $index] }
            -rise_to - -fall_to { incr index; lappend filter -to [lindex $arguments $index] }
            -rise_through - -fall_through { incr index; lappend filter -through [lindex $arguments $index] }
            -comment { incr index }
            -setup - -hold - -rise - -fall - -ignore_clock_latency - -reset_path { lappend flags $word }
            default {
                if {[string match -* $word]} { error "option $word is not understood" }
            }
        }
    }
    if {[llength $filter] == 0} { error "no -from, -to or -through" }
    return [list $filter $flags]
}

proc covered_ends {filter delay} {
    return [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return - }
    return [get_name $clock]
}

# ---------------------------------------------------------------- Coverage
file mkdir $out/$mode
set rows   {}
set failed {}
set number 0

foreach exception $exceptions {
    lassign $exception command where arguments
    incr number
    set count [dict create]
    foreach kind $kinds { dict set count $kind 0 }
    set same_clock 0
    set list_file [open $out/$mode/exception_$number.txt w]
    puts $list_file "# $where $command $arguments"

    if {$command eq "set_case_analysis"} {
        # A constant covers every endpoint in the fanout of its pins, counted
        # with the constant lifted so that the cone is not cut at its root.
        lassign $arguments value objects
        unset_case_analysis $objects
        set ends [get_fanout -from $objects -endpoints_only -flat -trace_arcs timing]
        audit_applied_set_case_analysis $value $objects
        foreach pin $ends {
            set kind [endpoint_kind $pin]
            dict incr count $kind
            puts $list_file "[get_full_name $pin] $kind"
        }
        set total [llength $ends]
        set governed $total
        set cut_left 0
    } else {
        if {[catch {path_filter $arguments} parsed]} {
            audit_fail "$where: $parsed"
        }
        lassign $parsed filter flags
        # A false path on one check is counted on the other, which it leaves
        # timed. A full false path leaves no path to count.
        if {$command eq "set_false_path" && "-hold" ni $flags && "-setup" ni $flags} {
            audit_fail "$where: a full false path cannot be counted"
        }
        set delay max
        if {$command eq "set_false_path" && "-setup" in $flags} { set delay min }
        set ends  [covered_ends $filter $delay]
        set governed 0
        foreach end $ends {
            set pin   [$end pin]
            set kind  [endpoint_kind $pin]
            set start [get_full_name [get_property $end startpoint]]
            set launch  [clock_name [get_property $end startpoint_clock]]
            set capture [clock_name [get_property $end endpoint_clock]]
            if {$launch ne "-" && $launch eq $capture} { incr same_clock }
            if {$command eq "set_max_delay" && [$end is_path_delay]} { incr governed }
            dict incr count $kind
            puts $list_file "[get_full_name $pin] $kind $start $launch $capture"
        }
        set total [llength $ends]
        if {$command eq "set_false_path"} { set governed $total }
        # The check that a false path cuts must be left with no path.
        set cut_left 0
        if {$command eq "set_false_path"} {
            set other [expr {$delay eq "max" ? "min" : "max"}]
            set cut_left [llength [covered_ends $filter $other]]
        }
    }
    close $list_file

    if {$total == 0} { lappend failed "$where covers no endpoint" }
    if {$governed != $total} { lappend failed "$where governs $governed of $total endpoints" }
    if {$cut_left != 0} { lappend failed "$where leaves $cut_left endpoints checked" }
    lappend rows [list $number $where $command $total {*}[lmap kind $kinds {dict get $count $kind}] $same_clock]
}

# ---------------------------------------------------------------- Table
set header [format "%-3s %-26s %-18s %6s %5s %6s %8s %5s %5s %5s %5s %5s %5s" \
    No Line Command Total Sync Bridge Register ICG Reset Port Macro Cut Same]
set lines [list "Mode $mode, $sdc_file" $header]
foreach row $rows {
    lappend lines [format "%-3s %-26s %-18s %6d %5d %6d %8d %5d %5d %5d %5d %5d %5d" {*}$row]
}
set path_total 0
foreach row $rows {
    if {[lindex $row 2] ne "set_case_analysis"} { incr path_total [lindex $row 3] }
}
lappend lines "Endpoints under path exceptions: $path_total"

# ---------------------------------------------------------------- Unconstrained endpoints
# Reported for comparison only. OpenSTA passes no clock through a clock gate
# whose test enable is held at 1, so in shift mode the registers behind the
# gates read as unconstrained here although sign-off times them.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set unconstrained_log [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_log -> unconstrained
set stream [open $out/$mode/unconstrained.txt w]
puts $stream $unconstrained_log
close $stream
lappend lines "Unconstrained endpoints: $unconstrained"

set summary [open $out/$mode/summary.txt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]

if {[llength $failed] > 0} {
    audit_fail [join $failed "; "]
}
puts "exception_audit: pass ($mode)"

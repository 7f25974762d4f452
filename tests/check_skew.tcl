# ----------------------------------------------------------------------------
# check_skew.tcl    Main clock arrival spread through both levels
# ----------------------------------------------------------------------------

set level    $::env(SKEW_LEVEL)
set limit_ps $::env(SKEW_LIMIT_PS)
set out      $::env(SKEW_OUT)

if {$level ni {top tile}} { error "check_skew: SKEW_LEVEL must be top or tile" }

# ---------------------------------------------------------------- Libraries
source flow/libraries.tcl
if {$level eq "top"} {
    foreach corner $corners {
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    }
}

# ---------------------------------------------------------------- Netlists
# The tile enters as its routed netlist, not as its timing view, so that
# every tile register is timed from the top's clock port.
read_verilog $::env(SKEW_TILE_NETLIST)
if {$level eq "top"} {
    read_verilog $::env(SKEW_TOP_NETLIST)
    link_design ffe_top
    read_sdc constraints/ffe_top_func.sdc
    set tiles {}
    foreach cell [get_cells * -filter "ref_name == ffe_tile"] { lappend tiles [get_full_name $cell] }
    set tiles [lsort $tiles]
} else {
    link_design ffe_tile
    read_sdc constraints/ffe_tile_func.sdc
    set tiles {}
}

# ---------------------------------------------------------------- Parasitics
# ASAP7 has one set of extraction rules, so one SPEF of each level serves
# every corner.
if {$level eq "top" && $::env(SKEW_TOP_SPEF) ne ""} {
    read_spef $::env(SKEW_TOP_SPEF)
}
foreach tile $tiles {
    read_spef -path $tile $::env(SKEW_TILE_SPEF)
}
if {$level eq "tile"} {
    read_spef $::env(SKEW_TILE_SPEF)
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match Found* $line]} { dict set unannotated $line 1 }
}

# ---------------------------------------------------------------- Arrivals
# The derates move early and late arrivals apart by equal shares, so the
# midpoint of the two is the arrival without them.
set_propagated_clock [all_clocks]
set clock_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set pins       {}
foreach pin $clock_pins { dict set pins [get_full_name $pin] $pin }
set names      [lsort [dict keys $pins]]

proc arrival_ps {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc group_of {name tiles} {
    foreach tile $tiles {
        if {[string first "$tile/" $name] == 0} { return $tile }
    }
    return $::level
}

foreach corner $corners {
    foreach name $names {
        dict set arrivals $name $corner [arrival_ps [dict get $pins $name] $corner]
    }
}

# A register whose clock net the SPEF does not cover would be timed with
# no wire at all, so such a net fails the check.
set bare_nets {}
foreach name $names {
    set net [get_nets -of_objects [dict get $pins $name]]
    set drivers [concat [get_pins -of_objects $net -filter "direction == output"] \
                        [get_ports -of_objects $net -filter "direction == input"]]
    foreach driver $drivers {
        if {[dict exists $unannotated [get_full_name $driver]]} {
            dict set bare_nets [get_full_name $net] 1
        }
    }
}

# ---------------------------------------------------------------- Report
file mkdir $out
set table [open $out/arrivals_$level.tsv w]
puts $table "pin\tgroup\t[join $corners \t]"
foreach name $names {
    set row [list $name [group_of $name $tiles]]
    foreach corner $corners {
        set value [dict get $arrivals $name $corner]
        lappend row [expr {$value eq "" ? "-" : [format %.1f $value]}]
    }
    puts $table [join $row \t]
}
close $table

set lines  {}
set failed 0
if {[dict size $bare_nets] > 0} {
    lappend lines "clock nets of registers without parasitics: [dict size $bare_nets], such as [lindex [dict keys $bare_nets] 0]"
    set failed 1
}
foreach corner $corners {
    set missing 0
    set groups  {}
    set low     {}
    set high    {}
    foreach name $names {
        set value [dict get $arrivals $name $corner]
        if {$value eq ""} { incr missing; continue }
        set group [group_of $name $tiles]
        dict lappend groups $group $value
        if {$low eq "" || $value < [lindex $low 0]}   { set low  [list $value $name] }
        if {$high eq "" || $value > [lindex $high 0]} { set high [list $value $name] }
    }
    if {$low eq ""} {
        lappend lines "$corner: no register of clk has an arrival"
        set failed 1
        continue
    }

    set spread [expr {[lindex $high 0] - [lindex $low 0]}]
    set verdict [expr {$spread > $limit_ps || $missing > 0 ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} { set failed 1 }
    lappend lines [format "%s: %d registers, spread %.1f ps (limit %s ps), %d without arrival: %s" \
        $corner [llength $names] $spread $limit_ps $missing $verdict]
    lappend lines [format "    earliest %8.1f ps  %s" {*}$low]
    lappend lines [format "    latest   %8.1f ps  %s" {*}$high]
    foreach group [lsort [dict keys $groups]] {
        set values [lsort -real [dict get $groups $group]]
        lappend lines [format "    %-10s %6d registers  %8.1f to %8.1f ps" \
            $group [llength $values] [lindex $values 0] [lindex $values end]]
    }
}

set summary [open $out/skew_$level.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
if {$failed} {
    puts "check_skew: FAIL"
    exit 1
}
puts "check_skew: pass"

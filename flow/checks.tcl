# ----------------------------------------------------------------------------
# checks.tcl    Stage checks that stop the flow
# ----------------------------------------------------------------------------

# Reads an SDC and stops on any warning, so that a constraint that matches
# nothing never passes unseen.
proc read_constraints {file} {
    with_output_to_variable messages { read_sdc $file }
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
        error "constraints: $file: $line"
    }
}

# Stops on any unconstrained endpoint, unclocked register or other finding of
# the timer's setup check.
proc check_constrained {} {
    with_output_to_variable findings { check_setup -verbose }
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
    set text [string trim "$findings\n$unconstrained"]
    if {$text ne ""} {
        puts $text
        error "constraints: check_setup is not clean"
    }
}

# Stops on a macro that is unplaced, outside the core, off the manufacturing
# grid or overlapping another macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            error "macros: $name is not placed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        foreach coordinate [list [$box xMin] [$box yMin]] {
            if {$coordinate % $grid != 0} {
                error "macros: $name is off the manufacturing grid"
            }
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Stops on any supply pin of any instance that is on no net.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                }
                incr open
            }
        }
    }
    if {$open > 0} {
        error "supplies: $open supply pins are unconnected"
    }
    puts "supplies: every supply pin is connected"
}

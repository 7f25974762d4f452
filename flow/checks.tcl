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

# Stops on any finding of the timer's setup check, such as an unconstrained
# endpoint or an unclocked register. The timer also lists an asynchronous
# input that only set_max_delay bounds, as an input without a delay, and its
# first register, as an unconstrained endpoint. These pass where that bound
# times every path through them. Anything else listed, or a line not
# understood, stops the stage.
proc check_constrained {} {
    with_output_to_variable findings { check_setup -verbose }
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
    set text [string trim "$findings\n$unconstrained"]
    set open {}
    set bounded {}
    set kind ""
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: There (?:is|are) [0-9]+ (.+)\.$} $line -> kind]} {
            if {![regexp {^(input ports? missing set_input_delay|unconstrained endpoints?)$} $kind]} {
                lappend open $line
            }
            continue
        }
        set name [string trim $line]
        if {![string match " *" $line]} {
            lappend open $line
        } elseif {[string match input* $kind] && [bounded_by_max_delay -from [get_ports -quiet $name]]} {
            lappend bounded $name
        } elseif {[string match unconstrained* $kind]
                  && [bounded_by_max_delay -to [concat [get_pins -quiet $name] [get_ports -quiet $name]]]} {
            lappend bounded $name
        } else {
            lappend open "$kind: $name"
        }
    }
    if {[llength $open]} {
        puts $text
        error "constraints: check_setup is not clean ([lindex $open 0])"
    }
    foreach name [lsort -unique $bounded] {
        puts "constraints: $name is bounded by set_max_delay alone"
    }
}

# True where at least one path runs from or to the object, and set_max_delay
# bounds every one of them.
proc bounded_by_max_delay {direction object} {
    if {![llength $object]} { return 0 }
    set ends [find_timing_paths $direction $object -path_delay max -unconstrained \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $ends]} { return 0 }
    foreach end $ends {
        if {[$end is_unconstrained] || ![$end is_path_delay]} { return 0 }
    }
    return 1
}

# Stops on a macro that is unplaced, outside the core, off the manufacturing
# grid, over another macro or inside its halo, or that has a signal pin off
# the tracks of its layer.
proc check_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }

    # Outlines and halos
    set boxes {}
    foreach inst $macros {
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
        set keepout $corners
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            lassign $corners x0 y0 x1 y1
            set keepout [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                              [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
        }
        foreach {other other_corners other_keepout} $boxes {
            if {[boxes_overlap $corners $other_corners]} {
                error "macros: $name overlaps $other"
            }
            if {[boxes_overlap $corners $other_keepout]} {
                error "macros: $name lies inside the halo of $other"
            }
            if {[boxes_overlap $keepout $other_corners]} {
                error "macros: $other lies inside the halo of $name"
            }
        }
        lappend boxes $name $corners $keepout
    }

    # Pins on tracks
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set mpins [$mterm getMPins]
            if {![llength $mpins]} continue
            set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
            set layer_name [$layer getName]
            if {![info exists tracks($layer_name)]} {
                set track_grid [$block findTrackGrid $layer]
                if {$track_grid eq "NULL"} { error "macros: no tracks on $layer_name" }
                set tracks($layer_name) [expr {[$layer getDirection] eq "VERTICAL"
                    ? [$track_grid getGridX] : [$track_grid getGridY]}]
            }
            set pin_box [$iterm getBBox]
            if {[$layer getDirection] eq "VERTICAL"} {
                set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            } else {
                set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            }
            if {[lsearch -sorted -integer $tracks($layer_name) $centre] < 0} {
                error "macros: [$inst getName]/[$mterm getName] is off the $layer_name tracks"
            }
        }
    }
    puts "macros: [llength $macros] placed legally"
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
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

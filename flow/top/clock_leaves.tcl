# ----------------------------------------------------------------------------
# clock_leaves.tcl    Clock leaves mended after the repairs on global routes
# ----------------------------------------------------------------------------
# The legalizer makes room for the repair buffers by moving the cells round
# them, and along the tiles' padded input edges it moved registers by 20 to
# 50 um after the tree was built. In run 36 three feed registers went from
# the column channel between tiles 2 and 4 into the north band, 130 um from
# their leaf buffer in the central channel, and with a fourth on that leaf
# read up to 81.6 ps of clock slew at TT against sign-off's 60 ps (runs 37
# and 38). Holding every clocked cell in place through the repairs instead
# pushed the repair buffers out: 16,695 tracks of derated overflow and
# -130 ps on the global routes (study run 42).
#
# So once the repairs on global routes are done, every register or clock
# gate whose clock pin reads more than the limit moves to the nearest other
# leaf of the same clock root whose buffer stands within reach and nearer
# than its own. Moving the leaf's buffer to the middle of its registers
# instead put it in the next free channel, 25 um off, with every pin of the
# leaf over the limit (a trial on the global routes of run 36). The pins and
# the moves go to the report. The routed stages then even out the tree and
# mend hold on extracted wires.

# The output pin on a net, or ""
proc clock_leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The net at the head of a buffered clock net: the port's net or the output
# of a clock gate
proc clock_leaf_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [clock_leaf_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

proc clock_leaf_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every clock net that a buffer drives and that reaches a clocked cell, as a
# list of {net driver_instance root}
proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_leaf_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set clocked 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { set clocked 1; break }
        }
        if {$clocked} { lappend leaves [list $net $inst [clock_leaf_root $net]] }
    }
    return $leaves
}

# The clocked standard-cell pins on the leaves whose slew is over limit (ps),
# worst first, as a list of {slew iterm net}
proc clock_leaf_pins_over {leaves limit} {
    set over {}
    foreach leaf $leaves {
        set net [lindex $leaf 0]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $limit} { lappend over [list $slew $iterm $net] }
        }
    }
    lsort -real -decreasing -index 0 $over
}

proc clock_leaf_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mends the leaves whose clocked pins read more than limit (ps), with reach
# (um) for a move to another leaf, and writes what it did to file.
proc mend_clock_leaves {limit reach file} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set reach  [expr {$reach * $micron}]
    set leaves [clock_leaves]
    set over   [clock_leaf_pins_over $leaves $limit]
    set lines  [list [format "Clock leaves: %d, clocked pins over %.0f ps: %d" [llength $leaves] $limit [llength $over]]]

    # ---------------------------------------------------------------- To a nearer leaf
    foreach entry $over {
        lassign $entry slew iterm net
        lassign [clock_leaf_center [$iterm getInst]] x y
        set root [clock_leaf_root $net]
        lassign [clock_leaf_center [[clock_leaf_driver $net] getInst]] own_x own_y
        set best ""
        set best_distance [expr {min($reach, abs($x - $own_x) + abs($y - $own_y))}]
        foreach leaf $leaves {
            lassign $leaf other driver other_root
            if {$other eq $net || $other_root ne $root} continue
            lassign [clock_leaf_center $driver] dx dy
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            lappend lines [format "  %-60s %5.1f ps on %s: no nearer leaf of %s within reach" \
                [clock_leaf_pin_name $iterm] $slew [$net getName] $root]
            continue
        }
        $iterm disconnect
        $iterm connect $best
        lappend lines [format "  %-60s %5.1f ps on %s: moved to %s, its buffer %.1f um away" \
            [clock_leaf_pin_name $iterm] $slew [$net getName] [$best getName] [expr {double($best_distance) / $micron}]]
    }

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
    puts [join $lines \n]
}

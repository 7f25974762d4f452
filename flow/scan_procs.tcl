# ----------------------------------------------------------------------------
# scan_procs.tcl    Procedures shared by the scan stitching of both levels
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Domains
# A flop's domain is the port that its clock comes from, traced back through
# clock gates, buffers and inverters.
proc clock_root {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return [$inst getName] }
        set iterm $next
    }
}

# A synchronizer's first stage samples a signal from outside its own stages.
proc is_sync_first {inst} {
    if {![regexp -nocase {sync} [$inst getName]]} { return 0 }
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp -nocase {sync} [$driver getName]]
            && [string match SDFH* [[$driver getMaster] getName]]} { return 0 }
    }
    return 1
}

# ---------------------------------------------------------------- Order
# A chain must not end on a synchronizer's first stage: the last flop of a
# chain that is one trades places with the last flop before it that is not.
proc end_off_sync {chain} {
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [is_sync_first [lindex $chain $tail]]} { incr tail -1 }
    return [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
}

# Cuts instances into parts of nearly equal size, in order of their x
# (axis 0) or y (axis 1) location.
proc split_along {insts parts axis} {
    set keyed {}
    foreach inst $insts { lappend keyed [list [lindex [$inst getLocation] $axis] $inst] }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $sorted [expr {$part * [llength $sorted] / $parts}] \
            [expr {($part + 1) * [llength $sorted] / $parts - 1}]]
    }
    return $groups
}

proc split_by_x {insts parts} { split_along $insts $parts 0 }
proc split_by_y {insts parts} { split_along $insts $parts 1 }

proc serpentine {insts band southward} {
    set rows {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend rows [expr {$y / $band}] [list $x $inst]
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$southward} { set keys [lreverse $keys] }
    set order {}
    set eastward 1
    foreach key $keys {
        set members [lsort -integer -index 0 [dict get $rows $key]]
        if {!$eastward} { set members [lreverse $members] }
        foreach member $members { lappend order [lindex $member 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# ---------------------------------------------------------------- Wiring
# Removes a net that nothing reads any more, with the tie cells, buffers and
# inverters that drove only it.
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
}

# The net of a scan input port, made if the port has none.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Wires a chain: first_net feeds the first flop's SI, each flop's QN the next
# SI, and the last QN the scan output port, whose old net goes if nothing
# else reads it.
proc stitch {block first_net chain out_name} {
    set previous $first_net
    foreach flop $chain {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set out_bterm [$block findBTerm $out_name]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old ne "NULL" && $old ne $first_net} { remove_dead $old }
}

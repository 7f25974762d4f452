# ----------------------------------------------------------------------------
# scan_stitch.tcl    Stitch scan chains by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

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

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[string match {scan_in\[*} [$bterm getName]]} { lappend scan_ins [$bterm getName] }
}
set chain_count [llength $scan_ins]
if {[dict size $domains] > $chain_count} {
    error "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Chains are shared among the domains by flop count, at least one each.
set shares {}
dict for {root insts} $domains { dict set shares $root 1 }
for {set given [dict size $domains]} {$given < $chain_count} {incr given} {
    set best ""
    dict for {root insts} $domains {
        set load [expr {double([llength $insts]) / [dict get $shares $root]}]
        if {$best eq "" || $load > $best_load} { set best $root; set best_load $load }
    }
    dict incr shares $best
}

# ---------------------------------------------------------------- Order
# Each chain takes a vertical stripe of its domain. It runs south through the
# stripe's west half and back north through its east half, in bands of four
# rows that alternate direction, so that it starts and ends at the north
# edge where the scan ports are.
proc split_by_x {insts parts} {
    set keyed {}
    foreach inst $insts { lappend keyed [list [lindex [$inst getLocation] 0] $inst] }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
    set groups {}
    for {set part 0} {$part < $parts} {incr part} {
        lappend groups [lrange $sorted [expr {$part * [llength $sorted] / $parts}] \
            [expr {($part + 1) * [llength $sorted] / $parts - 1}]]
    }
    return $groups
}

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

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {root insts} $domains {
    foreach stripe [split_by_x $insts [dict get $shares $root]] {
        lassign [split_by_x $stripe 2] down up
        set chain [concat [serpentine $down $band 1] [serpentine $up $band 0]]

        # The chain must not end on a synchronizer's first stage.
        set tail [expr {[llength $chain] - 1}]
        while {$tail > 0 && [is_sync_first [lindex $chain $tail]]} { incr tail -1 }
        set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

        set centre 0
        foreach inst $chain { incr centre [lindex [$inst getLocation] 0] }
        lappend chains [list [expr {$centre / [llength $chain]}] $root $chain]
    }
}

# ---------------------------------------------------------------- Wiring
# Chains go to the scan ports in order from west to east. ASAP7's SDFH has
# only QN, so every flop inverts the chain.
proc remove_dead {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead $input }
}

set ports {}
foreach name $scan_ins {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    lappend ports [list [[$pin getBBox] xMin] $name]
}

foreach entry [lsort -integer -index 0 $chains] port [lsort -integer -index 0 $ports] {
    lassign $entry centre root chain
    set in_name  [lindex $port 1]
    set out_name [string map {scan_in scan_out} $in_name]

    set in_bterm [$block findBTerm $in_name]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block $in_name]
        $in_bterm connect $previous
    }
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
    if {$old ne "NULL"} { remove_dead $old }
    puts "scan_stitch: $in_name to $out_name, [llength $chain] flops of $root"
}

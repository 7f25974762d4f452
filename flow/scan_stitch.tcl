# ----------------------------------------------------------------------------
# scan_stitch.tcl    Stitch scan chains by placed location
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
source flow/scan_procs.tcl

# ---------------------------------------------------------------- Domains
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
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {root insts} $domains {
    foreach stripe [split_by_x $insts [dict get $shares $root]] {
        lassign [split_by_x $stripe 2] down up
        set chain [end_off_sync [concat [serpentine $down $band 1] [serpentine $up $band 0]]]

        set centre 0
        foreach inst $chain { incr centre [lindex [$inst getLocation] 0] }
        lappend chains [list [expr {$centre / [llength $chain]}] $root $chain]
    }
}

# ---------------------------------------------------------------- Wiring
# Chains go to the scan ports in order from west to east. ASAP7's SDFH has
# only QN, so every flop inverts the chain.
set ports {}
foreach name $scan_ins {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    lappend ports [list [[$pin getBBox] xMin] $name]
}

foreach entry [lsort -integer -index 0 $chains] port [lsort -integer -index 0 $ports] {
    lassign $entry centre root chain
    set in_name  [lindex $port 1]
    set out_name [string map {scan_in scan_out} $in_name]

    stitch $block [port_net $block $in_name] $chain $out_name
    puts "scan_stitch: $in_name to $out_name, [llength $chain] flops of $root"
}

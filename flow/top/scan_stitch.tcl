# ----------------------------------------------------------------------------
# scan_stitch.tcl    Top scan chains, stitched by placed location
# ----------------------------------------------------------------------------
# Sixteen main-clock chains each pass through one tile chain: scan_in[i]
# enters the tile chain, whose scan output then runs through a group of the
# top's own main-clock flops near that tile to scan_out[i]. The ring-clock
# flops form chain 16 between scan_in[16] and scan_out[16]. No chain ends on
# a synchronizer's first stage. ASAP7's SDFH has only QN, so every flop
# inverts the chain.

set block [ord::get_db_block]
source flow/scan_procs.tcl

# ---------------------------------------------------------------- Domains
set main_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch -- [clock_root [$inst findITerm CLK]] {
        clk      { lappend main_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default  { error "scan_stitch: [$inst getName] is clocked from neither clk nor ring_clk" }
    }
}

# ---------------------------------------------------------------- Tile chains
# Each tile chain's output reaches its scan_out port, directly in the netlist
# or through the buffers and inverters that timing-driven placement adds; these
# go once the port is moved to the chain's last flop. A chain's group of
# top flops starts at the tile's scan output pin.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reached_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set loads {}
        foreach candidate [$net getITerms] {
            if {[$candidate isInputSignal]} { lappend loads $candidate }
        }
        if {[llength $loads] != 1} {
            puts "scan_stitch: [$net getName] has [llength $loads] loads:\
[lmap load $loads {list [[$load getInst] getName] [[[$load getInst] getMaster] getName]}]"
            return ""
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            puts "scan_stitch: [$net getName] reaches [$inst getName] ([[$inst getMaster] getName])"
            return ""
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

set tile_chains {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![string match {scan_out\[*} [[$iterm getMTerm] getName]]} continue
        set port [reached_port [$iterm getNet]]
        if {![string match {scan_out\[*} $port]} {
            error "scan_stitch: [$inst getName]/[[$iterm getMTerm] getName] reaches no scan output"
        }
        lappend tile_chains [list $port $iterm [pin_centre $iterm]]
    }
}
if {[llength $tile_chains] != 16} {
    error "scan_stitch: [llength $tile_chains] tile chains reach scan outputs, 16 expected"
}

# ---------------------------------------------------------------- Groups
# The main-clock flops are cut into sixteen groups of nearly equal size:
# four stripes by x, each cut by y into a north and a south half, and each
# half by x into two. The tiles stand in four columns of two, so each group
# lies near one tile.
proc centre_of {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

set groups {}
foreach stripe [split_by_x $main_flops 4] {
    foreach half [split_by_y $stripe 2] {
        foreach group [split_by_x $half 2] { lappend groups $group }
    }
}

# Each tile chain takes the free group whose centre lies nearest its scan
# output pin, nearest pairs first.
set pairs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [lindex $tile_chains $chain 2] pin_x pin_y
    for {set group 0} {$group < 16} {incr group} {
        lassign [centre_of [lindex $groups $group]] centre_x centre_y
        lappend pairs [list [expr {abs($pin_x - $centre_x) + abs($pin_y - $centre_y)}] $chain $group]
    }
}
set group_of {}
set taken {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance chain group
    if {[dict exists $group_of $chain] || $group in $taken} continue
    dict set group_of $chain $group
    lappend taken $group
}

# ---------------------------------------------------------------- Order
# Within a group the chain runs in bands of four rows that alternate
# direction, starting from the band nearest the tile's pin.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc group_order {insts pin_y band} {
    lassign [centre_of $insts] centre_x centre_y
    return [end_off_sync [serpentine $insts $band [expr {$pin_y > $centre_y}]]]
}

# ---------------------------------------------------------------- Wiring
set total 0
for {set chain 0} {$chain < 16} {incr chain} {
    lassign [lindex $tile_chains $chain] out_name iterm pin
    set flops [group_order [lindex $groups [dict get $group_of $chain]] [lindex $pin 1] $band]
    set tile_net [$iterm getNet]
    stitch $block $tile_net $flops $out_name
    # The tile's output net still bears the port's name, which now belongs to
    # the chain's last net: it is renamed so that the DEF names each net once.
    if {[$tile_net getName] eq $out_name} {
        regexp {\[([0-9]+)\]} $out_name -> port_bit
        $tile_net rename "scan_tile_out_$port_bit"
    }
    incr total [llength $flops]
    puts "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $out_name\
through [llength $flops] flops of clk"
}

# The ring chain
set ring_chain [end_off_sync [serpentine $ring_flops $band 0]]
stitch $block [port_net $block {scan_in[16]}] $ring_chain {scan_out[16]}
puts "scan_stitch: scan_in\[16\] to scan_out\[16\] through [llength $ring_chain] flops of ring_clk"

if {$total != [llength $main_flops]} {
    error "scan_stitch: $total of [llength $main_flops] main-clock flops stitched"
}

# ----------------------------------------------------------------------------
# transpose.tcl    Part of the slot transpose along the row channel
# ----------------------------------------------------------------------------

# Both tile rows put their DAC codes out into the row channel, and each code
# goes to the serializer register of its slot at the south edge, which takes
# slot s from tile s mod 8, so every tile's codes spread over the full width
# (the transpose of the specification, section 11). Left to itself the
# router runs most of these wires east-west in the south band, which also
# carries the south copy of the broadcast and the capture write data. Here a
# buffer in the row channel, at the x of the slot's register, takes the
# east-west run of the longest of these wires into the row channel, up to a
# budget of wires at any cut of it; the rest stay with the router.
#
# The budget is a share of the row channel's own horizontal tracks: M2, M4
# and M6 over its rows, derated by a quarter as in the global route, and a
# quarter of that, since the router runs about 150 to 240 codes along the
# channel of itself and the pins need their escapes; with a half the channel
# overflowed (run 31). TOP_TRANSPOSE_SHARE sets the share for a floorplan
# study. Run after port_registers.tcl, whose held list and rows it uses.

set transpose_cell  BUFx4f_ASAP7_75t_L
set transpose_share 0.25
if {[info exists ::env(TOP_TRANSPOSE_SHARE)] && $::env(TOP_TRANSPOSE_SHARE) ne ""} { set transpose_share $::env(TOP_TRANSPOSE_SHARE) }

# ---------------------------------------------------------------- Row channel
set tile_insts [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    set inst
}]
set south_top [$core yMax]
set north_bottom [$core yMin]
foreach inst $tile_insts {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set south_top [expr {min($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {max($north_bottom, [$box yMin])}]
    }
}
# Only rows that run under the whole array and keep clear of the tiles'
# halos (1.08 um) lie in the row channel.
set tile_halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
set channel_rows [lmap entry [rows_within [expr {$south_top + $tile_halo}] [expr {$north_bottom - $tile_halo}]] {
    if {[lindex $entry 0] + [[[lindex $entry 3] getSite] getHeight] > $north_bottom - $tile_halo} continue
    set entry
}]
if {![llength $channel_rows]} { error "transpose: no rows in the row channel" }

set tech [[ord::get_db] getTech]
set tracks 0
foreach layer {M2 M4 M6} {
    incr tracks [llength [free_tracks $layer $south_top $north_bottom]]
}
set budget [expr {int($tracks * 0.75 * $transpose_share)}]
puts [format "transpose: row channel %.2f um, %d free horizontal tracks, budget %d wires at any cut" \
    [ord::dbu_to_microns [expr {$north_bottom - $south_top}]] $tracks $budget]

# A buffer's output runs down to its register over the south row on M7, so
# only registers under a tile, 2 um inside its edges, take one: under the
# column channels the codes that the router brings down already crowd them.
set tile_spans [lsort -unique [lmap inst $tile_insts { list [[$inst getBBox] xMin] [[$inst getBBox] xMax] }]]
proc over_tile {x} {
    global tile_spans block
    set inside [expr {2 * [$block getDbUnitsPerMicron]}]
    foreach span $tile_spans {
        if {$x >= [lindex $span 0] + $inside && $x <= [lindex $span 1] - $inside} { return 1 }
    }
    return 0
}

# ---------------------------------------------------------------- Codes
# Each tile DAC pin whose net ends, through buffers and inverters at most,
# on one register's D pin, with the x of both ends.
set codes {}
foreach inst $tile_insts {
    foreach iterm [$inst getITerms] {
        if {![string match dac_data* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] {
            if {[$load isOutputSignal] || [[$load getInst] getName] eq [$inst getName]} continue
            set load
        }]
        if {[llength $loads] != 1} continue
        set load [lindex $loads 0]
        if {[[$load getMTerm] getName] ne "D"} continue
        set register [$load getInst]
        if {![$register isPlaced]} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set register_x [lindex [$register getLocation] 0]
        if {![over_tile $register_x]} continue
        lappend codes [list [expr {abs($pin_x - $register_x)}] $pin_x $register_x $net $load]
    }
}
puts "transpose: [llength $codes] codes from tile pins to single registers"

# ---------------------------------------------------------------- Choice
# Longest first, while every cut that a wire crosses stays within the budget.
set step [expr {2 * [$block getDbUnitsPerMicron]}]
set chosen {}
foreach code [lsort -integer -decreasing -index 0 $codes] {
    lassign $code span pin_x register_x
    set low  [expr {min($pin_x, $register_x) / $step}]
    set high [expr {max($pin_x, $register_x) / $step}]
    set fits 1
    for {set cut $low} {$cut < $high} {incr cut} {
        if {[info exists load_at($cut)] && $load_at($cut) >= $budget} { set fits 0; break }
    }
    if {!$fits} continue
    for {set cut $low} {$cut < $high} {incr cut} { incr load_at($cut) }
    lappend chosen $code
}

# ---------------------------------------------------------------- Buffers
# Each buffer stands in a row of the channel at its register's x, the rows
# taken in turn, and is held with the port registers. The register's D pin
# moves to the buffer's output net.
set master [[ord::get_db] findMaster $transpose_cell]
if {$master eq "NULL"} { error "transpose: no cell $transpose_cell" }
set number 0
foreach code $chosen {
    lassign $code span pin_x register_x net load
    set buffer [odb::dbInst_create $block $master "transpose_buf_$number"]
    set output [odb::dbNet_create $block "transpose_net_$number"]
    $load disconnect
    $load connect $output
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set placed 0
    for {set offset 0} {$offset < [llength $channel_rows] && !$placed} {incr offset} {
        set row [lindex $channel_rows [expr {($number + $offset) % [llength $channel_rows]}]]
        set placed [put_near $buffer $row $register_x]
    }
    if {!$placed} { error "transpose: no room for transpose_buf_$number" }
    set_dont_touch [get_cells transpose_buf_$number]
    incr number
}
# The new buffers join the supply nets of the floorplan.
set busiest [expr {[array size load_at] ? [tcl::mathfunc::max {*}[lmap {cut count} [array get load_at] { set count }]] : 0}]
puts "transpose: $number of [llength $codes] codes buffered in the row channel, at most $busiest at a cut"
global_connect

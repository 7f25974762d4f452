# ----------------------------------------------------------------------------
# edge_padding.tcl    Padding for cells along the tiles' input edges
# ----------------------------------------------------------------------------

# Each tile takes about 700 wires on its input edge, and the feed registers,
# their inverters and repair buffers fill the first rows beside it. Packed
# that tightly the edge did not route (64,000 router violations that did not
# fall). Every cell within edge_depth of an input edge gets four free sites
# on each side, which spreads the rows there over about twice the depth.
set edge_depth   [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set edge_padding 4

# The input edge of a tile is the one that most of its input pins lie on.
proc tile_input_edges {} {
    set edges {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "ffe_tile"} continue
        set box    [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        set north 0
        set south 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getBBox] yMin] >= $middle} { incr north } else { incr south }
        }
        if {$north >= $south} {
            lappend edges [list [$box xMin] [$box xMax] [$box yMax] 1]
        } else {
            lappend edges [list [$box xMin] [$box xMax] [$box yMin] -1]
        }
    }
    return $edges
}

# Pads every movable standard cell that stands within edge_depth of an
# input edge, over the edge's length and a halo's width beyond each end.
proc pad_tile_edges {} {
    global edge_depth edge_padding
    set block [ord::get_db_block]
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    set edges [tile_input_edges]
    set padded {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach edge $edges {
            lassign $edge x0 x1 edge_y direction
            if {$x < $x0 - $reach || $x > $x1 + $reach} continue
            set distance [expr {($y - $edge_y) * $direction}]
            if {$distance >= 0 && $distance < $edge_depth} {
                lappend padded [$inst getName]
                break
            }
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances [get_cells $padded] -left $edge_padding -right $edge_padding
    }
    puts "edge_padding: [llength $padded] cells padded along [llength $edges] tile edges"
}

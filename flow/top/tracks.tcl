# ----------------------------------------------------------------------------
# tracks.tcl    Routing tracks clear of supply straps and blockages
# ----------------------------------------------------------------------------

# Tracks of a layer between two coordinates that are clear of its supply
# straps and of the routing blockages by the layer's spacing.
proc free_tracks {layer_name low high} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set boxes {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] eq $layer} { lappend boxes $box }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} { lappend boxes $box }
    }
    set spans [lmap box $boxes {
        if {$vertical} { list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] } \
        else           { list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] }
    }]
    set grid [$block findTrackGrid $layer]
    set free {}
    foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
        if {$track < $low || $track > $high} continue
        set clear 1
        foreach span $spans {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}


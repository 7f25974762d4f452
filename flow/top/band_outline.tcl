# ----------------------------------------------------------------------------
# band_outline.tcl    Outline of the tile array, its rows and the bands
# ----------------------------------------------------------------------------
# The array is the outline of the placed tiles, and each band lies between
# it and the core's edge. The row channel lies between the two rows.

proc band_outline {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "ffe_tile"} continue
        set box [$inst getBBox]
        lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $tiles]} { error "band_outline: no tile placed" }
    set x0 [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 3 }]]
    dict create \
        tiles      $tiles \
        array      [list $x0 $y0 $x1 $y1] \
        row_top    [tcl::mathfunc::min {*}[lmap box $tiles { lindex $box 3 }]] \
        row_bottom [tcl::mathfunc::max {*}[lmap box $tiles { lindex $box 1 }]] \
        north      [list $x0 $y1 $x1 [$core yMax]] \
        south      [list $x0 [$core yMin] $x1 $y0] \
        west       [list [$core xMin] [$core yMin] $x0 [$core yMax]] \
        east       [list $x1 [$core yMin] [$core xMax] [$core yMax]]
}

# ----------------------------------------------------------------------------
# bands.tcl    Cell utilization of the bands and channels
# ----------------------------------------------------------------------------

source flow/top/band_outline.tcl

set block   [ord::get_db_block]
set outline [band_outline]
set regions [dict create]
foreach name {north south west east} { dict set regions $name [dict get $outline $name] }
dict set regions channels [dict get $outline array]

# Row area and cell area whose centre falls in each region
proc overlap {a0 a1 b0 b1} { expr {max(0, min($a1, $b1) - max($a0, $b0))} }
dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set r [$row getBBox]
        set rows [expr {$rows + double([overlap [$r xMin] [$r xMax] $x0 $x1]) * [overlap [$r yMin] [$r yMax] $y0 $y1]}]
    }
    set cells 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        lassign [$inst getLocation] x y
        set cx [expr {$x + [$master getWidth] / 2}]
        set cy [expr {$y + [$master getHeight] / 2}]
        if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
        incr count
    }
    set scale [expr {1.0 / [$block getDbUnitsPerMicron] ** 2}]
    puts [format "bands: %-8s %6d cells %9.1f um2 of %9.1f um2 rows, %5.1f%%" $name $count \
        [expr {$cells * $scale}] [expr {$rows * $scale}] [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
}

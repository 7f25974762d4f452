# ----------------------------------------------------------------------------
# groute.tcl    Trial global route of the placed top
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/place.odb
source flow/common.tcl
source flow/top/views.tcl

read_sdc constraints/ffe_top_func.sdc

# ---------------------------------------------------------------- Global route
# The route is kept with its overflow so that it can be timed and looked at;
# the stage fails at the end if any gcell edge is short of tracks. The
# router writes its congestion report only where some edge is.
set congestion $out/groute_congestion.rpt
file delete -force $congestion
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $congestion -allow_congestion -verbose

# ---------------------------------------------------------------- Timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes SS -group_path_count 10 -format end
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1

write_db $out/groute.odb

# ---------------------------------------------------------------- Overflow by region
# Each entry of the congestion report is one gcell edge short of tracks. The
# regions are the bands, the two rows of tiles and the channels between them.
set block [ord::get_db_block]
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ax0 [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 0 }]]
set ay0 [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 1 }]]
set ax1 [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 2 }]]
set ay1 [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 3 }]]
set row_top    [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 3 }]]
set row_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 1 }]]

proc region_of {x y} {
    global tile_boxes ax0 ay0 ax1 ay1 row_top row_bottom
    if {$x < $ax0} { return west }
    if {$x >= $ax1} { return east }
    if {$y < $ay0} { return south }
    if {$y >= $ay1} { return north }
    if {$y >= $row_top && $y < $row_bottom} { return row_channel }
    foreach box $tile_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return [expr {$y >= $row_bottom ? "over_north_row" : "over_south_row"}]
        }
    }
    return column_channels
}

set regions {north south west east over_north_row row_channel over_south_row column_channels}
foreach region $regions { foreach direction {H V} { set overflow($region,$direction) 0 } }

# A map of 10 um cells, drawn north row first
set cell_size [expr {10 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set map_columns [expr {([$die xMax] + $cell_size - 1) / $cell_size}]
set map_rows    [expr {([$die yMax] + $cell_size - 1) / $cell_size}]

set total 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (\w)} $line -> direction]} continue
        if {[regexp {congestion:(\d+)} $line -> amount]} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        set x [expr {round(($x0 + $x1) / 2 * [$block getDbUnitsPerMicron])}]
        set y [expr {round(($y0 + $y1) / 2 * [$block getDbUnitsPerMicron])}]
        incr overflow([region_of $x $y],$direction) $amount
        incr total $amount
        incr map([expr {$x / $cell_size}],[expr {$y / $cell_size}]) $amount
    }
    close $channel
}

set report [open $out/groute_overflow.rpt w]
puts $report "Overflow of the trial global route, in tracks: $total"
puts $report ""
puts $report [format "%-16s %10s %10s" region horizontal vertical]
foreach region $regions {
    puts $report [format "%-16s %10d %10d" $region $overflow($region,H) $overflow($region,V)]
}
puts $report ""
puts $report "Overflow in 10 um cells (. under 10, : under 100, * under 1000, # more; + tile, west at left)"
for {set row [expr {$map_rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $map_columns} {incr column} {
        set amount [expr {[info exists map($column,$row)] ? $map($column,$row) : 0}]
        if {$amount == 0} {
            set x [expr {$column * $cell_size + $cell_size / 2}]
            set y [expr {$row * $cell_size + $cell_size / 2}]
            append line [expr {[string match over_* [region_of $x $y]] ? "+" : " "}]
        } else {
            append line [expr {$amount < 10 ? "." : $amount < 100 ? ":" : $amount < 1000 ? "*" : "#"}]
        }
    }
    puts $report "|$line|"
}
close $report
puts [read [set channel [open $out/groute_overflow.rpt]]]
close $channel

if {$total > 0} { error "groute: overflow of $total tracks" }

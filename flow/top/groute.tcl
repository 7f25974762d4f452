# ----------------------------------------------------------------------------
# groute.tcl    Top global route with repair, judged for the floorplan
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/cts.odb
source flow/top/session.tcl
source flow/top/band_tracks.tcl

# ---------------------------------------------------------------- Global route
# M7 is the only signal layer over the tiles, and a third of its tracks lie
# under the chip's blockages from the floorplan. M2 to M6 are derated by a
# quarter, as in the tile's global route, and the floorplan is judged by the
# overflow against that derated capacity. Each route keeps its overflow, so
# that the stage can report and time it; the stage fails at the end on any
# gcell edge that is short of its full, underated tracks, as estimated from
# the congestion report. The detailed router's violation count is the
# measure of record.
set band_derate 0.25
set_global_routing_layer_adjustment M2-M6 $band_derate
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose

# ---------------------------------------------------------------- Repair on global routes
# Long wires were buffered on global routes before the tree (place.tcl), so
# only setup and hold are repaired here. The repaired design is routed
# again in full. An incremental route kept the first route's crowding round
# the new buffers along the tile edges, and the detailed router then started
# from 150,000 violations, against 24,000 after a full route.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
use_hold_cells
repair_timing -hold -hold_margin -1
use_repair_cells
pad_tile_edges
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/route_congestion_repair.rpt -allow_congestion -verbose

# ---------------------------------------------------------------- Setup on the final global routes
# Hold cells and the edge padding follow the first setup repair. With the
# scan chains stitched, that repair was also taken back where it cost hold on
# a chain's next flop, and on the new routes the coefficient broadcast into
# the tiles read up to 159 ps late (run 10, while hold stood at +5.6 ps).
# Setup is repaired once more on these routes, and the design is routed
# again in full.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
set congestion $reports/route_congestion_final.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# ---------------------------------------------------------------- Figures
# Setup at SS with the scan flops, clock gates, derates and uncertainty of
# the functional constraints, on the repaired global routes.
estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_setup.rpt
report_worst_slack -min > $reports/groute_hold.rpt
report_tns -max -digits 1 > $reports/groute_tns.rpt
report_checks -path_delay max -scenes SS -group_path_count 20 -format end > $reports/groute_ends_ss.rpt
report_checks -path_delay max -scenes SS -fields {slew cap fanout} -digits 1 > $reports/groute_setup_ss.rpt
puts "global route: [exec cat $reports/groute_setup.rpt], [exec cat $reports/groute_tns.rpt], [exec cat $reports/groute_hold.rpt]"
clock_figures $reports/groute_clock.rpt
source flow/top/bands.tcl
band_tracks $reports/band_tracks.rpt $band_derate
write_db $out/groute.odb

# ---------------------------------------------------------------- Overflow by region
# Each entry of the congestion report is one gcell edge short of tracks. The
# regions are the bands, the two rows of tiles and the channels between them.
set block [ord::get_db_block]
set outline    [band_outline]
set tile_boxes [dict get $outline tiles]
lassign [dict get $outline array] ax0 ay0 ax1 ay1
set row_top    [dict get $outline row_top]
set row_bottom [dict get $outline row_bottom]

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
set full_overflow 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    while {[gets $channel line] >= 0} {
        if {[regexp {violation type: (\w)} $line -> direction]} continue
        if {[regexp {capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> capacity usage amount]} {
            # The capacity given is the derated one, summed over the layers
            # after each was rounded down, so the full capacity is taken as
            # at least the derated one over (1 - derate), rounded up.
            incr full_overflow [expr {max(0, $usage - int(ceil($capacity / (1 - $band_derate))))}]
            continue
        }
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        set x [expr {round(($x0 + $x1) / 2 * [$block getDbUnitsPerMicron])}]
        set y [expr {round(($y0 + $y1) / 2 * [$block getDbUnitsPerMicron])}]
        incr overflow([region_of $x $y],$direction) $amount
        incr total $amount
        incr map([expr {$x / $cell_size}],[expr {$y / $cell_size}]) $amount
    }
    close $channel
}

set report [open $reports/groute_overflow.rpt w]
puts $report "Overflow of the repaired global route, in tracks: $total against the derated capacity, $full_overflow against the full one"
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
puts [read [set channel [open $reports/groute_overflow.rpt]]]
close $channel

if {$full_overflow > 0} { error "groute: overflow of $full_overflow tracks against the full capacity" }

# ----------------------------------------------------------------------------
# band_tracks.tcl    Horizontal track usage of the bands on global routes
# ----------------------------------------------------------------------------

# After a global route, each band is cut upright every 10 um, at the middle
# of a gcell, and every net whose route guide on a horizontal layer (M2, M4,
# M6) spans that cut counts as one track used on that layer. The tracks of
# each layer are those inside the band that are clear of supply straps and
# routing blockages and not under a macro that blocks the layer (the SRAMs
# block M1 to M4, the tiles M1 to M6). Usage is the busiest cut's wires over
# its tracks, in full and against the derated capacity that the global route
# was given, and each layer against 90% of its derated tracks; the upright M7
# wires over the array are counted too. The result goes to band_tracks.rpt
# in the stage's reports.
#
# Variables from the stage: reports, and band_derate (the layer adjustment
# of M2 to M6).

source flow/top/tracks.tcl
source flow/top/band_outline.tcl

proc band_tracks {file derate} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]

    # Macros with the top layer that each blocks, and the bands
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set top_layer [expr {[$master getName] eq "ffe_tile" ? 6 : 4}]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $top_layer]
    }
    set outline [band_outline]
    set bands [dict create]
    foreach band {north south west east} { dict set bands $band [dict get $outline $band] }
    set layers {M2 M4 M6}

    # Cuts every 10 um, each at the middle of its gcell
    set grid_x [[$block getGCellGrid] getGridX]
    set cuts {}
    dict for {band box} $bands {
        lassign $box x0 y0 x1 y1
        set list {}
        for {set x [expr {$x0 + 5 * $dbu}]} {$x < $x1} {incr x [expr {10 * $dbu}]} {
            set i [expr {max(0, [lsearch -sorted -integer -bisect $grid_x $x])}]
            set g0 [lindex $grid_x $i]
            set g1 [lindex $grid_x [expr {$i + 1}]]
            if {$g1 eq ""} continue
            lappend list [expr {($g0 + $g1) / 2}]
        }
        dict set cuts $band [lsort -integer -unique $list]
    }
    set gcell [expr {[lindex $grid_x 2] - [lindex $grid_x 1]}]

    # Tracks at each cut
    foreach layer $layers {
        set number [string range $layer 1 end]
        dict for {band box} $bands {
            lassign $box x0 y0 x1 y1
            set free [free_tracks $layer $y0 [expr {$y1 - 1}]]
            foreach cut [dict get $cuts $band] {
                set spans {}
                foreach macro $macros {
                    lassign $macro mx0 my0 mx1 my1 top
                    if {$number <= $top && $cut >= $mx0 && $cut <= $mx1} { lappend spans [list $my0 $my1] }
                }
                set count 0
                foreach track $free {
                    set blocked 0
                    foreach span $spans {
                        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} { set blocked 1; break }
                    }
                    if {!$blocked} { incr count }
                }
                set tracks($band,$cut,$layer) $count
                set used($band,$cut,$layer) 0
            }
        }
    }

    # Wires at each cut: one a net and layer
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        array unset seen
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {$layer ni $layers} continue
            set box [$guide getBox]
            set gx0 [$box xMin]
            set gx1 [$box xMax]
            if {$gx1 - $gx0 < 2 * $gcell} continue
            set gy [expr {([$box yMin] + [$box yMax]) / 2}]
            dict for {band region} $bands {
                lassign $region x0 y0 x1 y1
                if {$gy < $y0 || $gy >= $y1 || $gx1 <= $x0 || $gx0 >= $x1} continue
                foreach cut [dict get $cuts $band] {
                    if {$cut > $gx0 && $cut < $gx1} { set seen($band,$cut,$layer) 1 }
                }
            }
        }
        foreach key [array names seen] { incr used($key) }
    }

    # Busiest cut of each band
    set report [open $file w]
    puts $report "Horizontal track usage of the bands on the global route"
    puts $report "(wires crossing the busiest upright cut over the free tracks there; derated capacity = tracks x [format %.2f [expr {1 - $derate}]])"
    puts $report ""
    puts $report [format "%-6s %8s  %-13s %-13s %-13s %7s %7s %9s" band "cut x" M2 M4 M6 "M4+M6" total derated]
    dict for {band box} $bands {
        set best ""
        set best_share -1
        foreach cut [dict get $cuts $band] {
            set wires 0; set room 0
            foreach layer $layers { incr wires $used($band,$cut,$layer); incr room $tracks($band,$cut,$layer) }
            set share [expr {$room > 0 ? double($wires) / $room : 0}]
            if {$share > $best_share} { set best_share $share; set best $cut }
        }
        if {$best eq ""} { puts $report [format "%-6s no cut" $band]; continue }
        set busiest($band) $best
        set cells {}
        set wires 0; set room 0; set upper_wires 0; set upper_room 0
        foreach layer $layers {
            set u $used($band,$best,$layer)
            set t $tracks($band,$best,$layer)
            lappend cells [format "%5d/%-6d" $u $t]
            incr wires $u; incr room $t
            if {$layer ne "M2"} { incr upper_wires $u; incr upper_room $t }
        }
        puts $report [format "%-6s %8.1f  %-13s %-13s %-13s %6.1f%% %6.1f%% %8.1f%%" $band [expr {double($best) / $dbu}] {*}$cells \
            [expr {$upper_room ? 100.0 * $upper_wires / $upper_room : 0}] \
            [expr {$room ? 100.0 * $wires / $room : 0}] \
            [expr {$room ? 100.0 * $wires / ($room * (1 - $derate)) : 0}]]
    }

    # Each layer at the busiest cut against 90% of its derated tracks
    puts $report ""
    puts $report "Each layer at the band's busiest cut, as a share of its derated tracks (limit 90%)"
    puts $report ""
    puts $report [format "%-6s %8s  %-9s %-9s %-9s" band "cut x" M2 M4 M6]
    set over {}
    dict for {band box} $bands {
        if {![info exists busiest($band)]} continue
        set best $busiest($band)
        set cells {}
        foreach layer $layers {
            set t $tracks($band,$best,$layer)
            set share [expr {$t ? 100.0 * $used($band,$best,$layer) / ($t * (1 - $derate)) : 0}]
            lappend cells [format "%6.1f%%" $share]
            if {$share > 90} { lappend over "$band $layer" }
        }
        puts $report [format "%-6s %8.1f  %-9s %-9s %-9s" $band [expr {double($best) / $dbu}] {*}$cells]
    }
    puts $report "over 90%: [expr {[llength $over] ? [join $over {, }] : {none}}]"

    # Upright crossings over the array on M7
    # M7 is not derated; its free tracks leave out the chip's third under the
    # floorplan's blockages and the supply straps. Each row and the channel
    # between them are cut level through their middle.
    lassign [dict get $outline array] ax0 ay0 ax1 ay1
    set row_top    [dict get $outline row_top]
    set row_bottom [dict get $outline row_bottom]
    set levels [dict create \
        north_row   [expr {($row_bottom + $ay1) / 2}] \
        row_channel [expr {($row_top + $row_bottom) / 2}] \
        south_row   [expr {($ay0 + $row_top) / 2}]]
    set m7_tracks [llength [free_tracks M7 $ax0 $ax1]]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set crossed {}
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] ne "M7"} continue
            set box [$guide getBox]
            if {[$box xMax] <= $ax0 || [$box xMin] >= $ax1} continue
            dict for {level y} $levels {
                if {$y > [$box yMin] && $y < [$box yMax]} { dict set crossed $level 1 }
            }
        }
        foreach level [dict keys $crossed] { incr m7_used($level) }
    }
    puts $report ""
    puts $report "Upright M7 wires across the array, over its $m7_tracks free tracks (limit 90%)"
    puts $report ""
    dict for {level y} $levels {
        set count [expr {[info exists m7_used($level)] ? $m7_used($level) : 0}]
        puts $report [format "%-12s y %7.1f  %5d wires  %5.1f%%" $level [expr {double($y) / $dbu}] $count \
            [expr {$m7_tracks ? 100.0 * $count / $m7_tracks : 0}]]
    }
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

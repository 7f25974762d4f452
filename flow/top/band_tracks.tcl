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
# was given. The result goes to band_tracks.rpt in the stage's reports.
#
# Variables from the stage: reports, and band_derate (the layer adjustment
# of M2 to M6).

source flow/top/tracks.tcl

proc band_tracks {file derate} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]

    # The array and the bands, as in bands.tcl
    set macros {}
    set array {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        set top_layer [expr {[$master getName] eq "ffe_tile" ? 6 : 4}]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $top_layer]
        if {[$master getName] ne "ffe_tile"} continue
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$array eq ""} { set array $edges; continue }
        set array [list [expr {min([lindex $array 0], [lindex $edges 0])}] [expr {min([lindex $array 1], [lindex $edges 1])}] \
                        [expr {max([lindex $array 2], [lindex $edges 2])}] [expr {max([lindex $array 3], [lindex $edges 3])}]]
    }
    lassign $array ax0 ay0 ax1 ay1
    set bands [dict create \
        north [list $ax0 $ay1 $ax1 [$core yMax]] \
        south [list $ax0 [$core yMin] $ax1 $ay0] \
        west  [list [$core xMin] [$core yMin] $ax0 [$core yMax]] \
        east  [list $ax1 [$core yMin] [$core xMax] [$core yMax]]]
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
    close $report
    puts [read [set channel [open $file]]]
    close $channel
}

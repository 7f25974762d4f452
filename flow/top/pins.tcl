# ----------------------------------------------------------------------------
# pins.tcl    Top pin order on the north, south and west edges
# ----------------------------------------------------------------------------

set die [$block getDieArea]

source flow/top/tracks.tcl

# Pins in the order given, spread evenly between two coordinates. Each pin
# takes the free track at or past its share that comes first on any of the
# layers, keeping two tracks from the last pin of that layer and past the
# last pin of any layer, so the order holds along the edge and pins crowd
# no blockage.
proc place_edge {names layers low high edge} {
    global free_on
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    foreach layer $layers {
        set next($layer) 0
        set last($layer) -1000000
        set least($layer) [expr {2 * [[[[ord::get_db] getTech] findLayer $layer] getPitch]}]
    }
    set slot 0
    set previous -1000000
    foreach name $names {
        set target [expr {$low + ($slot + 0.5) * ($high - $low) / $count}]
        set best ""
        foreach layer $layers {
            set tracks $free_on($layer)
            set from [expr {max($target, $last($layer) + $least($layer), $previous + 1)}]
            while {$next($layer) < [llength $tracks] && [lindex $tracks $next($layer)] < $from} { incr next($layer) }
            if {$next($layer) >= [llength $tracks]} continue
            set track [lindex $tracks $next($layer)]
            if {$best eq "" || $track < [lindex $best 1]} { set best [list $layer $track] }
        }
        if {$best eq ""} { error "pins: no track left for $name" }
        lassign $best layer track
        set track [ord::dbu_to_microns $track]
        switch $edge {
            north { set location [list $track [ord::dbu_to_microns [$die yMax]]] }
            south { set location [list $track [ord::dbu_to_microns [$die yMin]]] }
            west  { set location [list [ord::dbu_to_microns [$die xMin]] $track] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary

        # The pin can land a track or two past the one asked for, where that
        # one is too near a blockage, so the next pin counts from where it is.
        set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
        set placed [expr {$edge eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        set last($layer) $placed
        set previous $placed
        incr slot
    }
}

proc bus_bits {name count} {
    set bits {}
    for {set bit 0} {$bit < $count} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Pins are given at the edge and move in by half their length; that notice
# is left out.
tool_step messages {}

# ---------------------------------------------------------------- Clock entry
# The clock enters at the middle of the south edge, in the central channel.
# The serializer pins keep 1 um clear on each side of it.
set centre  [expr {([$die xMin] + [$die xMax]) / 2}]
set clear   [um 1]
set clock_tracks [free_tracks M7 [expr {$centre - $clear}] [expr {$centre + $clear}]]
set clock_track  [lindex $clock_tracks [expr {[llength $clock_tracks] / 2}]]
place_pin -pin_name clk -layer M7 -force_to_die_boundary \
    -location [list [ord::dbu_to_microns $clock_track] [ord::dbu_to_microns [$die yMin]]]

# ---------------------------------------------------------------- South: serializer
# Slot 0 is west. The 1,152 pins share M5 and M7.
foreach layer {M5 M7} {
    set free_on($layer) [lmap track [free_tracks $layer $array_x0 $array_x1] {
        if {abs($track - $clock_track) < $clear} continue
        set track
    }]
}
place_edge [bus_bits ser_data 1152] {M5 M7} $array_x0 $array_x1 south

# ---------------------------------------------------------------- North: PCS
# Symbol 0 is west; the frame flag sits at the middle, between symbols 47 and 48.
set free_on(M5) [free_tracks M5 $array_x0 $array_x1]
set pcs_pins [bus_bits pcs_data 192]
place_edge [linsert $pcs_pins 96 pcs_frame] {M5} $array_x0 $array_x1 north

# ---------------------------------------------------------------- West: training, ring, scan
# The west pins stand in the window above capture SRAM 1, from south to
# north: scan, main reset, ring and training.
set west_low  [expr {$west_pins_y0 + $halo}]
set west_high [expr {$west_pins_y1 - $halo}]
foreach layer {M4 M6} { set free_on($layer) [free_tracks $layer $west_low $west_high] }
set west_pins [concat \
    [bus_bits scan_in 17] [bus_bits scan_out 17] scan_en scan_mode \
    rst_n \
    ring_rst_n ring_out_ready ring_out_valid [bus_bits ring_out_data 32] \
    ring_clk ring_in_ready ring_in_valid [bus_bits ring_in_data 32] \
    trn_sts_valid [bus_bits trn_sts_data 12] trn_req_ready trn_req_valid [bus_bits trn_req_data 12]]
place_edge $west_pins {M4 M6} $west_low $west_high west

# ---------------------------------------------------------------- Check
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: port [$bterm getName] has no place" }
    incr placed
}
puts "pins: $placed placed, clock at x = [ord::dbu_to_microns $clock_track] um"

# ----------------------------------------------------------------------------
# pins.tcl    Tile pin order on the north and south edges
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------- Free tracks
# Pins go on the vertical layers M5 and M3, on tracks that are clear of the
# supply straps by the layer's spacing, and 1 um from the corners.
set corner_keep [expr {1 * $dbu}]
set free_tracks {}
foreach name {M5 M3} {
    set layer [$tech findLayer $name]
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set blocked {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer} continue
                lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
            }
        }
    }
    set tracks {}
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x < [$die xMin] + $corner_keep || $x > [$die xMax] - $corner_keep} continue
        set free 1
        foreach span $blocked {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set free 0; break }
        }
        if {$free} { lappend tracks $x }
    }
    dict set free_tracks $name $tracks
}

# ---------------------------------------------------------------- Edge order
# North: the window in symbol order and the coefficients spread over the
# edge, with clock and controls at the centre and each scan chain's ports at
# its own end. South: DAC codes in slot order.
proc bus_index {name} { regexp {\[([0-9]+)\]$} $name -> index; return $index }

set window_bits [llength [get_ports {win_data[*]}]]
set coef_bits   [llength [get_ports {coef_data[*]}]]
set controls    {rst coef_commit clk scan_en scan_mode}
set north {}
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[[$block findBTerm $name] getSigType] in {POWER GROUND}} continue
    if {[string match {win_data\[*} $name]} {
        set bit [bus_index $name]
        lappend north [list [expr {(($bit / 2) + 0.25 + 0.5 * ($bit % 2)) / ($window_bits / 2.0)}] $name]
    } elseif {[string match {coef_data\[*} $name]} {
        lappend north [list [expr {([bus_index $name] + 0.5) / $coef_bits}] $name]
    } elseif {$name in $controls} {
        lappend north [list [expr {0.5 + 0.0001 * ([lsearch $controls $name] - 2)}] $name]
    } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> way chain]} {
        set end [expr {$chain == 0 ? -1.0 : 2.0}]
        lappend north [list [expr {$end + ($way eq "in" ? -0.1 : 0.1) * ($chain == 0 ? 1 : -1)}] $name]
    } elseif {[string match {dac_data\[*} $name]} {
        lappend south [list [bus_index $name] $name]
    } else {
        error "pins: no edge for port $name"
    }
}

# ---------------------------------------------------------------- Placement
# Pins are spread evenly over each layer's free tracks, at least two tracks
# apart. Where M5 alone would put them closer, they alternate between M5 and
# M3.
proc place_edge {pins free_tracks y} {
    set pins [lsort -real -index 0 $pins]
    set layers {M5}
    if {[llength $pins] > [llength [dict get $free_tracks M5]] / 2} { set layers {M5 M3} }
    set share [llength $layers]
    foreach layer $layers {
        set tracks [dict get $free_tracks $layer]
        set mine   {}
        for {set slot [lsearch $layers $layer]} {$slot < [llength $pins]} {incr slot $share} {
            lappend mine [lindex $pins $slot 1]
        }
        set step [expr {double([llength $tracks]) / [llength $mine]}]
        if {$step < 2} { error "pins: [llength $mine] pins on [llength $tracks] $layer tracks" }
        set slot 0
        foreach name $mine {
            set x [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
            place_pin -pin_name $name -layer $layer -location [list [ord::dbu_to_microns $x] $y] \
                -force_to_die_boundary
            incr slot
        }
    }
    return $layers
}

set north_layers [place_edge $north $free_tracks [ord::dbu_to_microns [$die yMax]]]
set south_layers [place_edge $south $free_tracks [ord::dbu_to_microns [$die yMin]]]
puts "pins: [llength $north] north on $north_layers, [llength $south] south on $south_layers"

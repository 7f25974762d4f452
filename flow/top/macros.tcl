# ----------------------------------------------------------------------------
# macros.tcl    Tile array, SRAM stacks, keep-outs and blockages
# ----------------------------------------------------------------------------

# Instances are found by their cell, and numbered by the last index in their
# name (u_tile_5, u_capture.g_memory[2].u_sram.u_sram).
proc instances_of {cell} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $cell} continue
        if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> index]} { error "macros: [$inst getName] has no index" }
        lappend found [list [scan $index %d] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc place_fixed {inst x y orientation} {
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- Tiles
# Column c holds tile 2c in the north row and tile 2c+1 in the south row. The
# south row is mirrored about the x axis (DEF FS), so its window, coefficient
# and commit pins face the south band and its DAC codes the row channel.
set tiles [instances_of ffe_tile]
if {[llength $tiles] != 8} { error "macros: [llength $tiles] tiles" }
foreach inst $tiles {
    set index [lsearch $tiles $inst]
    set x [expr {$array_x0 + ($index / 2) * $column_pitch}]
    if {$index % 2 == 0} {
        place_fixed $inst $x [expr {$array_y0 + $row_pitch}] R0
    } else {
        place_fixed $inst $x $array_y0 MX
    }
}

# Every signal pin of every tile, as placed, must be centred on a track of
# its layer, so that the top's wires meet it without a jog.
set off_track 0
foreach inst $tiles {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        set name  [$layer getName]
        set box   [$iterm getBBox]
        if {![info exists tracks($name)]} {
            set grid [$block findTrackGrid $layer]
            set tracks($name) [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
        }
        if {[$layer getDirection] eq "VERTICAL"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[lsearch -sorted -integer $tracks($name) $centre] < 0} {
            if {$off_track < 5} { puts "macros: [$inst getName]/[$mterm getName] is off the $name tracks" }
            incr off_track
        }
    }
}
if {$off_track} { error "macros: $off_track tile pins are off the tracks" }
puts "macros: every tile pin is on a track"

# ---------------------------------------------------------------- SRAMs
# The SRAM pins all lie on the cell's west edge on M4. The west SRAMs are
# mirrored (MY) so that their pins face east, the east ones are not. No stack
# is taller than the array and its bands. Capture SRAMs 0 and 1 stand flush
# with the west edge from the south, and the west pins lie in the window
# above them. Pattern SRAM 0 stands in the north-west corner of the west
# band, beside the north band, its pins 10 um from the array. Capture SRAM 2
# stands in the south-east corner, by the codes of the east third of the
# slots, and pattern SRAMs 2 and 1 below the north-east corner, flush with
# the east edge. With all three pattern SRAMs in the west, their read data
# crowded the west half of the north band more than their write data had
# crowded all of it (run 31). SRAMs sit on the M4 track pitch so that their
# pins meet the tracks.
set captures [instances_of fakeram7_256x256]
set patterns [instances_of fakeram_256x64]
if {[llength $captures] != 3 || [llength $patterns] != 3} { error "macros: [llength $captures] capture and [llength $patterns] pattern SRAMs" }

set m4_pitch   [[$tech findLayer M4] getPitch]
proc width_of  {inst} { [$inst getMaster] getWidth }
proc height_of {inst} { [$inst getMaster] getHeight }
proc floor_to  {value step} { expr {($value / $step) * $step} }
proc ceil_to   {value step} { expr {(($value + $step - 1) / $step) * $step} }

set capture_0 [lindex $captures 0]
set capture_1 [lindex $captures 1]
set capture_2 [lindex $captures 2]
set pattern_0 [lindex $patterns 0]
set pattern_1 [lindex $patterns 1]
set pattern_2 [lindex $patterns 2]

set y [ceil_to $core_y0 $m4_pitch]
place_fixed $capture_0 $core_x0 $y MY
set y [ceil_to [expr {$y + [height_of $capture_0] + $sram_gap}] $m4_pitch]
place_fixed $capture_1 $core_x0 $y MY
set west_pins_y0 [expr {$y + [height_of $capture_1]}]
set west_pins_y1 $core_y1
set x [floor_to [expr {$array_x0 - $channel - [width_of $pattern_0]}] $site_width]
set y [floor_to [expr {$core_y1 - [height_of $pattern_0]}] $m4_pitch]
place_fixed $pattern_0 $x $y MY

set x_east [floor_to [expr {$core_x1 - [width_of $capture_2]}] $site_width]
place_fixed $capture_2 $x_east [ceil_to $core_y0 $m4_pitch] R0
set y [floor_to [expr {$core_y1 - [height_of $pattern_2]}] $m4_pitch]
set x_east [floor_to [expr {$core_x1 - [width_of $pattern_2]}] $site_width]
place_fixed $pattern_2 $x_east $y R0
set y [floor_to [expr {$y - $sram_gap - [height_of $pattern_1]}] $m4_pitch]
place_fixed $pattern_1 $x_east $y R0

# ---------------------------------------------------------------- Keep-outs
# Halos of 1.08 um (four rows) round every macro, and placement blockages
# over the tiles with their halos, so that no top cell lands on a tile.
set halo [um 1.08]
foreach inst [concat $tiles $captures $patterns] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst $tiles {
    set box [$inst getBBox]
    create_blockage -region [lmap v [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] {ord::dbu_to_microns $v}]
}

# The channels between the tiles carry wires, so the placer leaves them
# free (soft blockages: repair may still put buffers there). Filled with
# logic they overflow with east-west wires, which cannot cross a tile.
set between_rows [list $array_x0 [expr {$array_y0 + $tile_height}] $array_x1 [expr {$array_y0 + $row_pitch}]]
set channels [list $between_rows]
for {set column 1} {$column < 4} {incr column} {
    set x [expr {$array_x0 + $column * $column_pitch}]
    lappend channels [list [expr {$x - $column_pitch + $tile_width}] $array_y0 $x $array_y1]
}
foreach channel $channels {
    create_blockage -soft -region [lmap v $channel {ord::dbu_to_microns $v}]
}

foreach inst [concat $tiles $captures $patterns] {
    set box [$inst getBBox]
    puts [format "macros: %-40s %-16s %-3s (%8.3f, %8.3f) to (%8.3f, %8.3f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

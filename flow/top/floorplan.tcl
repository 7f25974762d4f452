# ----------------------------------------------------------------------------
# floorplan.tcl    Top outline, macros, scan flops, grid and pins
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/import.odb
source flow/common.tcl
source flow/top/views.tcl

read_sdc constraints/ffe_top_func.sdc

# ---------------------------------------------------------------- Grid units
# Work in database units. Tiles sit on the placement grid and on the M3 and
# M5 track pitches, so that their pins meet the top's tracks: 0.432 um
# across (sites of 0.054, tracks of 0.036 and 0.048) and one row (0.27 um) up.
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value}       { expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))} }
proc snap {value step} { expr {int(round(double($value) / $step)) * $step} }

set site        [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc lcm {a b} { expr {$a * $b / [gcd $a $b]} }
set tile_step_x [lcm [lcm $site_width [[$tech findLayer M3] getPitch]] [[$tech findLayer M5] getPitch]]

# ---------------------------------------------------------------- Outline
# Four columns of two tiles, with channels of 10 um between columns, rounded
# to the grid (9.88 to 9.99 um), and 12 um between the rows (11.88 um on the
# grid). The south row is mirrored, so the row channel carries only the DAC
# codes of both rows on their way to M7 over the south row.
#
# The height is the array with its north and south bands, each a whole
# number of rows, and the die is exactly twice as wide as it is high, with
# the array in its middle, so the width beyond the array goes to the west
# and east bands alike. The bands' heights are derived from their wiring in
# the specification (section 11); TOP_BANDS ("north south", in um) sets
# them for a floorplan study.
set tile_master    [$db findMaster ffe_tile]
set tile_width     [$tile_master getWidth]
set tile_height    [$tile_master getHeight]
set capture_height [[$db findMaster fakeram7_256x256] getHeight]
set pattern_height [[$db findMaster fakeram_256x64] getHeight]

set bands         {46.17 45.09}
if {[info exists ::env(TOP_BANDS)] && $::env(TOP_BANDS) ne ""} { set bands $::env(TOP_BANDS) }
set margin        [um 0.54]
set channel       [um 10]
set row_channel   [um 12]
set sram_gap      [um 2.16]
set pin_window    [um 20]
set north_band    [expr {(([um [lindex $bands 0]] + $row_height - 1) / $row_height) * $row_height}]
set south_band    [expr {(([um [lindex $bands 1]] + $row_height - 1) / $row_height) * $row_height}]
set column_pitch  [snap [expr {$tile_width + $channel}] $tile_step_x]
set row_pitch     [expr {$tile_height + ($row_channel / $row_height) * $row_height}]
set array_width   [expr {3 * $column_pitch + $tile_width}]
set array_height  [expr {$row_pitch + $tile_height}]

set core_x0       $margin
set core_y0       $margin
set array_y0      [expr {$core_y0 + $south_band}]
set array_y1      [expr {$array_y0 + $array_height}]
set core_y1       [expr {$array_y1 + $north_band}]
set die_height    [expr {$core_y1 + $margin}]
set die_width     [expr {2 * $die_height}]
set core_x1       [expr {$die_width - $margin}]
set array_x0      [snap [expr {($die_width - $array_width) / 2}] $tile_step_x]
set array_x1      [expr {$array_x0 + $array_width}]
if {($core_x1 - $core_x0) % $site_width != 0} { error "floorplan: core width is not a whole number of sites" }

# The west edge holds two capture SRAMs and the pin window above them.
set west_stack    [expr {2 * $capture_height + $sram_gap + $pin_window}]
if {$west_stack > $core_y1 - $core_y0} { error "floorplan: the west stack ([ord::dbu_to_microns $west_stack] um) is taller than the core" }

initialize_floorplan -site asap7sc7p5t \
    -die_area  [lmap v [list 0 0 $die_width $die_height] {ord::dbu_to_microns $v}] \
    -core_area [lmap v [list $core_x0 $core_y0 $core_x1 $core_y1] {ord::dbu_to_microns $v}]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set die [$block getDieArea]
puts [format "outline: die %.3f x %.3f um, tile %.3f um, channels %.3f x %.3f um, array %.3f x %.3f um at (%.3f, %.3f)" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [ord::dbu_to_microns $tile_width] \
    [ord::dbu_to_microns [expr {$column_pitch - $tile_width}]] [ord::dbu_to_microns [expr {$row_pitch - $tile_height}]] \
    [ord::dbu_to_microns $array_width] [ord::dbu_to_microns $array_height] \
    [ord::dbu_to_microns $array_x0] [ord::dbu_to_microns $array_y0]]
puts [format "outline: bands north %.2f south %.2f west %.2f east %.2f um" \
    [ord::dbu_to_microns $north_band] [ord::dbu_to_microns $south_band] \
    [ord::dbu_to_microns [expr {$array_x0 - $core_x0}]] [ord::dbu_to_microns [expr {$core_x1 - $array_x1}]]]

# ---------------------------------------------------------------- Chip routes on M7
# A third of the M7 tracks over the whole block stays free for the chip's
# lane clock and front-end routes: a blockage of 64 tracks in every 192.
set m7          [$tech findLayer M7]
set m7_pitch    [$m7 getPitch]
set m7_period   [expr {192 * $m7_pitch}]
set m7_reserved [expr {64 * $m7_pitch}]
for {set x 0} {$x < [$die xMax]} {incr x $m7_period} {
    odb::dbObstruction_create $block $m7 $x [$die yMin] [expr {min($x + $m7_reserved, [$die xMax])}] [$die yMax]
}

# ---------------------------------------------------------------- Macros
source flow/top/macros.tcl

# ---------------------------------------------------------------- Taps
# Rows stop 1.08 um (four rows) from every macro.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 1.08

# ---------------------------------------------------------------- Scan flops
source flow/scan_swap.tcl

# ---------------------------------------------------------------- Grid and pins
source flow/top/pdn.tcl
source flow/top/pins.tcl

write_db  $out/floorplan.odb
write_def $out/floorplan.def
report_design_area

# ----------------------------------------------------------------------------
# floorplan.tcl    Tile outline, rows, taps, scan flops, grid and pins
# ----------------------------------------------------------------------------

set design_top     ffe_tile
set design_netlist $::env(FLOW_NETLIST)
source flow/common.tcl

read_sdc constraints/ffe_tile_func.sdc

# ---------------------------------------------------------------- Outline
# The core is square and sized for 58% utilization of the placed and routed
# cells, which scan, the clock tree and repair make about 1.2 times the
# synthesized area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set growth      1.2
set utilization 0.58
set core_side   [expr {sqrt($synth_area * $growth / $utilization)}]

set site        [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set rows        [expr {int(ceil($core_side / $row_height))}]
set sites       [expr {int(round($rows * $row_height / $site_width))}]
set margin      0.54
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

set die [$block getDieArea]
puts [format "outline: synthesized area %.1f um2, core %d rows x %d sites, die %.3f x %.3f um" \
    $synth_area $rows $sites \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# ---------------------------------------------------------------- Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------- Scan flops
source flow/scan_swap.tcl

# ---------------------------------------------------------------- Grid and pins
source flow/tile/pdn.tcl
source flow/tile/pins.tcl

write_db  $out/floorplan.odb
write_def $out/floorplan.def
report_design_area

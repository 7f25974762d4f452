# ----------------------------------------------------------------------------
# cts.tcl    Top clock tree and timing repair
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/place.odb
source flow/common.tcl
source flow/top/views.tcl
source flow/top/clock_figures.tcl
source flow/top/edge_padding.tcl
source flow/top/hold_cells.tcl

# The timer notes that a tile's model cannot show its inputs switching
# together, which holds for every hardened block and is no fault of the
# constraints that read_constraints stops on.
tool_step messages {}

read_sdc constraints/ffe_top_func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Tile input edges
pad_tile_edges
detailed_placement
check_placement

# ---------------------------------------------------------------- Clock tree
# The clock pin sits at the middle of the south edge, below the central
# channel. The tree rises through that channel to the middle of the array
# and branches from there to the bands, the SRAM gates and the tile clock
# pins. Each tile pin is driven about 160 ps (SS) ahead of the registers,
# because the tree builder counts the tile's inner latency, which the tile's
# timing model gives as its clock tree path.
#
# Clock wires are estimated on M5, as in the tile. Wide buffers keep the
# tree shallow over a die of 467 um, and skew is held to 20 ps, well inside
# the 30 ps by which a port register may stray from the mean arrival.
set_wire_rc -clock -layer M5
set cts_args [list -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
set cts_max_skew      20
set cts_max_sink_slew 50
tool_step clock_tree {clock_tree_synthesis {*}$cts_args}
report_cts -out_file $reports/cts_tree.rpt

# ---------------------------------------------------------------- Port budgets
# Budgets count from the mean arrival at the registers, so the constraints
# are read again once the tree stands.
set ::clock_tree_built 1
read_constraints constraints/ffe_top_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- SRAM clocks
# Each SRAM is clocked through its own gate, which the builder treats as a
# register sink. An SRAM left on a tree of its own would be clocked well
# ahead of the registers, so the stage stops if any SRAM pin strays more
# than 30 ps from the registers' mean at the slow corner.
estimate_parasitics -placement
set mean [mean_clock_arrival clk SS]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "ffe_tile"} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [clock_arrival $pin SS]
    puts [format "cts: %s clocked at %.1f ps, registers at %.1f ps" [get_full_name $pin] $arrival $mean]
    if {abs($arrival - $mean) > 30} { error "cts: [get_full_name $pin] is off the register tree" }
}

# ---------------------------------------------------------------- Repair
# The scan controls stay free, so that hold is also mended on the shift
# paths. Every corner is repaired: setup binds at SS and hold at FF. A hold
# margin just under zero stops the repair padding the many ends that meet
# hold narrowly (thousands of buffers along the tile edges); the repair on
# extracted wires sets the final margin.
repair_timing -setup -setup_margin 5
use_hold_cells
repair_timing -hold -hold_margin -1
use_repair_cells
pad_tile_edges
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- Checks
read_constraints constraints/ffe_top_func.sdc
check_constrained
check_supplies

# ---------------------------------------------------------------- Reports
estimate_parasitics -placement
clock_figures $reports/cts_clock.rpt
foreach corner {SS TT FF} {
    set name [string tolower $corner]
    report_clock_skew -scenes $corner -digits 1 > $reports/cts_skew_$name.rpt
    report_clock_skew -scenes $corner -include_internal_latency -digits 1 >> $reports/cts_skew_$name.rpt
    report_clock_latency -scenes $corner -include_internal_latency -digits 1 > $reports/cts_latency_$name.rpt
}
report_checks -scenes SS -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/cts_setup_ss.rpt
report_checks -scenes SS -path_delay min -group_path_count 20 > $reports/cts_hold_ss.rpt
report_checks -scenes FF -path_delay min -group_path_count 20 > $reports/cts_hold_ff.rpt
report_wns > $reports/cts_wns.rpt
report_tns > $reports/cts_tns.rpt
report_worst_slack -min > $reports/cts_hold.rpt
report_design_area > $reports/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
puts "cts: [exec cat $reports/cts_wns.rpt] [exec cat $reports/cts_tns.rpt] [exec cat $reports/cts_hold.rpt]\
[exec cat $reports/cts_area.rpt]"

write_db  $out/cts.odb
write_def $out/cts.def

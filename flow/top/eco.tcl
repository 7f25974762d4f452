# ----------------------------------------------------------------------------
# eco.tcl    Hold ECO on the routed top
# ----------------------------------------------------------------------------
# The routed top is read back and every hold end, at every corner, with the
# scan controls free and then in the mission mode, is brought to
# ECO_HOLD_MARGIN_PS on wires extracted exactly; setup is kept. The cells that the ECO adds are placed
# and routed in the routed database, which the second round then takes.
#
# The route stage repairs hold to 2 ps. This first round brings every end to
# 11 ps on the router's own extraction, and the second round
# (flow/top/eco_mend.tcl) repairs the ends that the readings of sign-off and
# of flat timing still put under 11 ps. The margin stays above those that the
# Tradewind-FFE Specification keeps (section 12: +6.1 ps at FF at sign-off,
# +3.0 ps in flat timing), since the readings of an end still part by a
# picosecond or two once the second round has added its cells.

set design_db $::env(FLOW_OUT)/vt.odb
source flow/top/session.tcl

set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 11}]

# ---------------------------------------------------------------- Before
# Worst hold at each corner and setup at SS, with the worst hold ends at SS
# and FF written to reports/eco_hold_LABEL_CORNER.rpt.
proc hold_reading {label reports} {
    set fields {}
    foreach corner {SS TT FF} {
        set scene [sta::find_scene $corner]
        lappend fields [format "%s %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    foreach corner {SS FF} {
        report_checks -scenes $corner -path_delay min -group_path_count 20 -format end \
            > $reports/eco_hold_${label}_[string tolower $corner].rpt
    }
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
    set line [format "eco %s: hold %s ps; setup SS %.1f ps; %d cells" $label [join $fields ", "] $setup \
        [llength [[ord::get_db_block] getInsts]]]
    puts $line
    return $line
}

tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
set before [hold_reading before $reports]
set count_before [llength [[ord::get_db_block] getInsts]]

# ---------------------------------------------------------------- Port buffers
# The setup repairs of the placement and clock-tree stages remove buffers,
# those behind input ports among them, so an input can come to drive logic
# directly. Each such input gets a buffer again beside its pin, and the hold
# repair below places and routes it with the hold cells. The clocks have
# their trees, and the scan controls are constants by case analysis in both
# modes.
set skipped_ports {scan_en scan_mode}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped_ports} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {!$bare} continue
    set pin [$bterm getBBox]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $units}] \
                       [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $units}]]
    lappend port_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
        -location $location -buffer_name port_buffer -net_name port_net]
    puts "eco: buffer after input [$bterm getName]"
}
if {[llength $port_buffers]} {
    detailed_placement
    check_placement
}

# ---------------------------------------------------------------- Repair
# First with the scan controls free, which covers the shift paths, then with
# the mission mode's case analysis: on the release 1.1 outline the mission
# mode read 3.3 ps at FF after the first repair alone, against 8.1 ps with
# the controls free (run 36), into training registers behind their clock
# gates. Hold cells only add delay, so the second repair takes nothing from
# the first.
set routed_setup_margin 0
set routed_hold_margin  $eco_hold_margin
use_hold_cells
tool_step routed_repair
read_constraints constraints/ffe_top_func.sdc
tool_step routed_repair
use_repair_cells
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
set mission [hold_reading mission $reports]
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- After
tool_step extract {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules}
set after [hold_reading after $reports]
set summary [open $reports/eco_summary.rpt w]
puts $summary "hold margin $eco_hold_margin ps"
puts $summary $before
puts $summary $mission
puts $summary $after
puts $summary "cells added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]"
close $summary

write_db $out/eco.odb
# The readings of the second round time the DEF and the netlist.
write_def $out/eco.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_*} $out/eco.v

# ----------------------------------------------------------------------------
# final_layout.tcl    Fill, routed checks and layout files of a level
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Fill
# Plain fillers only, in each flavor that is placed: decaps carry M1 that can
# break spacing to the routed wires.
set fillers {}
foreach flavor $vt_read {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# ---------------------------------------------------------------- Checks
drt::check_drc -output_file $reports/final_drc.rpt
set report     [open $reports/final_drc.rpt]
set violations [llength [regexp -all -inline {violation type} [read $report]]]
close $report
tool_step wiring_check
set antennas   [check_antennas -report_file $reports/final_antennas.rpt]
check_supplies
check_macros
puts "final: router violations $violations, wiring faults $faults, antenna violations $antennas"
if {$violations > 0 || $faults > 0 || $antennas > 0} {
    error "final: the routed [[ord::get_db_block] getName] is not clean"
}

# ---------------------------------------------------------------- Layout files
# These are written before extraction, which would drop the router's patches.
# The GDS is streamed from the DEF afterwards.
set physical_only {TAPCELL_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
write_db      $out/final.odb
write_def     $out/final.def
write_verilog -remove_cells $physical_only $out/final.v

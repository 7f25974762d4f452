# ----------------------------------------------------------------------------
# place.tcl    Tile placement, scan stitching and repair
# ----------------------------------------------------------------------------

set design_db $::env(FLOW_OUT)/floorplan.odb
source flow/common.tcl

read_sdc constraints/ffe_tile_func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# The scan enable and test mode are left free while cells are added, so that
# repair buffers them like any other net. The reports hold them again.
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Global placement
global_placement -timing_driven -density 0.65

# ---------------------------------------------------------------- Scan chains
source flow/scan_stitch.tcl

# ---------------------------------------------------------------- Repair
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------- Checks
read_constraints constraints/ffe_tile_func.sdc
check_constrained
check_macros
check_supplies

# ---------------------------------------------------------------- Reports
estimate_parasitics -placement
report_checks -scenes SS -path_delay max -group_path_count 20 -fields {slew capacitance fanout} \
    > $reports/place_setup_ss.rpt
report_checks -scenes SS -path_delay max -format end -group_path_count 200 > $reports/place_ends_ss.rpt
report_wns > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
puts "place: [exec cat $reports/place_wns.rpt] [exec cat $reports/place_tns.rpt] [exec cat $reports/place_area.rpt]"

write_db  $out/place.odb
write_def $out/place.def

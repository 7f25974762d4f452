# ----------------------------------------------------------------------------
# eco_reading.tcl    Hold and setup of every top end, read apart from the repair
# ----------------------------------------------------------------------------
# The hold ECO's first round repairs on the router's own extraction, which
# reads hold ends otherwise than sign-off and flat timing do (the reason is
# given in flow/top/eco_mend.tcl). This script reads the ECO database's ends
# as those two checks time them, so that the second round can repair against
# them:
#
#   READING=alone  one corner in the session (READING_CORNER), the top's
#                  netlist with the tile's timing view of that corner, and
#                  the SPEF of flow/extract_spef.tcl with the platform's via
#                  resistance (SPEF_CUTS=platform).
#   READING=flat   the three corners, every tile as its routed netlist with
#                  its own parasitics and the top's SPEF without via
#                  resistance, as the flat timing check reads them
#                  (tests/check_flat_timing.tcl); hold at FF.
#
# Each check is written as a table of the top's own ends within reach
# (below) to READING_OUT_LABEL_MODE.tsv (flow/top/hold_ends.tcl), mode
# "func" with the scan controls held low and "free" with them free, as the
# ECO repairs both.

source flow/top/hold_ends.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set reading      $::env(READING)
set out          $::env(READING_OUT)
set clock_tree_built 1
# Ends with more slack than these (ps) are left out of the tables: the ECO
# adjusts ends under its hold margin (11 ps) and guards setup under 60 ps.
set hold_reach  40
set setup_reach 100

proc read_cells {corner} {
    global lib_dir
    foreach flavor {L R} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_${corner}_nldm_*.lib.gz]] {
            if {[string match *250407* $file]} continue
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
}

switch -- $reading {
    alone {
        set corner $::env(READING_CORNER)
        define_corners $corner
        read_cells $corner
        read_liberty -corner $corner $::env(TILE_VIEWS)/ffe_tile_$corner.lib
        read_verilog $::env(READING_TOP_NETLIST)
        link_design ffe_top
        read_sdc constraints/ffe_top_func.sdc
        read_spef $::env(READING_TOP_SPEF)
        set checks [list [list alone_hold_$corner min $hold_reach] [list alone_setup_$corner max $setup_reach]]
    }
    flat {
        define_corners SS TT FF
        foreach corner {SS TT FF} { read_cells $corner }
        read_verilog $::env(READING_TILE_NETLIST)
        read_verilog $::env(READING_TOP_NETLIST)
        link_design ffe_top
        read_sdc constraints/ffe_top_func.sdc
        read_spef $::env(READING_TOP_SPEF)
        foreach cell [get_cells * -filter "ref_name == ffe_tile"] {
            read_spef -path [get_full_name $cell] $::env(READING_TILE_SPEF)
        }
        # The pin slacks take the worst of the three corners, so a hold end
        # reads here no higher than at FF.
        set checks [list [list flat_hold_FF min $hold_reach]]
    }
    default { error "eco_reading: READING must be alone or flat" }
}
set_propagated_clock [all_clocks]

foreach mode {func free} {
    if {$mode eq "free"} { unset_case_analysis [get_ports {scan_en scan_mode}] }
    foreach check $checks {
        lassign $check label side reach
        set ends [write_pin_slacks ${out}_${label}_$mode.tsv $side $reach]
        puts "eco_reading: $reading $label $mode: $ends ends"
    }
}

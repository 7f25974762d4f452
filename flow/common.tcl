# ----------------------------------------------------------------------------
# common.tcl    ASAP7 libraries, corners, design and parasitics
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set threads      [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
source flow/hooks.tcl

# Threshold flavors that repair may use; regular Vt is read for the ICG and the
# port driver that the RTL and the constraints name.
set vt_used [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L"}]
set vt_read [lsort -unique [concat $vt_used R]]

# ---------------------------------------------------------------- Corners
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach flavor $vt_read {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_${corner}_nldm_*.lib.gz]] {
            if {[string match *250407* $file]} continue
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
    }
}

# ---------------------------------------------------------------- Design
# A stage names its saved database, or the netlist and top to start from.
if {[info exists design_db]} {
    read_db $design_db
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor $vt_read {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_verilog $design_netlist
    link_design $design_top
}

# ---------------------------------------------------------------- Cell choice
# Plain flops are barred so that every register stays scannable, and the
# smallest drive strengths are left out to ease routing.
set barred {*x1p*_ASAP7_* *xp*_ASAP7_* DFF* DHL* DLL* SDFL* ICG*}
foreach flavor $vt_read {
    if {$flavor ni $vt_used} { lappend barred *_ASAP7_75t_$flavor }
}
set_dont_use $barred

# ---------------------------------------------------------------- Parasitics
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# libraries.tcl    ASAP7 cell libraries at the three corners
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set corners      {SS TT FF}

# Threshold flavors that repair may use; regular Vt is read for the ICG and the
# port driver that the RTL and the constraints name.
set vt_used [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L"}]
set vt_read [lsort -unique [concat $vt_used R]]

define_corners {*}$corners
foreach corner $corners {
    foreach flavor $vt_read {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_${corner}_nldm_*.lib.gz]] {
            if {[string match *250407* $file]} continue
            read_liberty -corner $corner $file
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
    }
}

# ----------------------------------------------------------------------------
# synth.tcl    Block synthesis with gatesyn on ASAP7
# ----------------------------------------------------------------------------

# Settings as key=value words
set settings [dict create vt L threads 8 effort medium]
foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    dict set settings $key $value
}
dict for {key value} $settings { set $key $value }
file mkdir $out
set_thread_count $threads

# ---------------------------------------------------------------- Libraries
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $vt {
    read_liberty [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}

# Regular Vt is read for the ICG that the clock gate wrapper instantiates and
# for the port driver that the constraints name, and is barred otherwise.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set_dont_use [get_lib_cells *_ASAP7_75t_R]

# Flops are limited to those with a scan twin (DFFHQN to SDFH), which the
# layout swaps in. Clock gates come from the RTL only.
set_dont_use [concat \
    [get_lib_cells {*x1p*_ASAP7_* *xp*_ASAP7_*}] \
    [get_lib_cells {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*}]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_[lindex $vt 0] H] -low [list TIELOx1_ASAP7_75t_[lindex $vt 0] L]

# ---------------------------------------------------------------- Design rules
# Registers keep their names and polarity so that the register-level check of
# sign-off and the equivalence checker can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $reset

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- Build
synthesize -effort $effort -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

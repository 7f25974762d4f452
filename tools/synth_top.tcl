# ----------------------------------------------------------------------------
# synth_top.tcl    Top synthesis with gatesyn, tiles as black boxes
# ----------------------------------------------------------------------------
# Words on the command line: out=DIR sdc=FILE files=LIST tile_lib=FILE
# reset=LIST, and optionally vt=LIST (L, SL), threads=N, effort=LEVEL.

set settings [dict create top ffe_top vt L threads 4 effort medium]
foreach word $argv {
    regexp {^([a-z_]+)=(.*)$} $word -> key value
    dict set settings $key $value
}
dict for {key value} $settings { set $key $value }
file mkdir $out
set_thread_count $threads

# ---------------------------------------------------------------- Libraries
# Cells come first, since the first library sets the time unit; the tile's
# slow view and the SRAMs follow.
set platform_dir $env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
foreach flavor $vt {
    read_liberty [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_SS_nldm_*.lib.gz]
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $tile_lib
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_256x256.lib]

set_dont_use [get_lib_cells *_ASAP7_75t_R]
set_dont_use [concat \
    [get_lib_cells {*x1p*_ASAP7_* *xp*_ASAP7_*}] \
    [get_lib_cells {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG*}]]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_[lindex $vt 0] H] -low [list TIELOx1_ASAP7_75t_[lindex $vt 0] L]

# ---------------------------------------------------------------- Design rules
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs $reset

# The tile is hardened on its own and enters as its abstract.
read_rtl -top $top -blackbox ffe_tile {*}$files
read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------- Build
synthesize -effort $effort -stages $out/stages

write_netlist $out/ffe_top.v
report_results         > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

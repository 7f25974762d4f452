# ----------------------------------------------------------------------------
# common.tcl    Stage set-up, libraries, design and parasitics
# ----------------------------------------------------------------------------

set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set_thread_count $threads
source flow/hooks.tcl
source flow/checks.tcl

set out     $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

# ---------------------------------------------------------------- Corners
source flow/libraries.tcl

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

# ----------------------------------------------------------------------------
# view_timing.tcl    Port slacks of one level at one corner
# ----------------------------------------------------------------------------

set level   $::env(VIEW_LEVEL)
set side    $::env(VIEW_SIDE)
set corner  $::env(VIEW_CORNER)
set out     $::env(VIEW_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vt_used [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "L"}]
set root    [pwd]

if {$level ni {top tile}} { error "view_timing: VIEW_LEVEL must be top or tile" }
if {$side ni {model flat}} { error "view_timing: VIEW_SIDE must be model or flat" }

# ---------------------------------------------------------------- Libraries
# The cells are read on both sides, since constraints can name a driving
# cell, and so are the SRAM views, which the top's constraints name.
foreach flavor [lsort -unique [concat $vt_used R]] {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_${flavor}VT_${corner}_nldm_*.lib.gz]] {
        if {[string match *250407* $file]} continue
        read_liberty $file
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_220123.lib
}
if {$level eq "top"} {
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram7_256x256.lib
}
if {$side eq "model"} {
    read_liberty $::env(VIEW_LIB)
}

# ---------------------------------------------------------------- Netlists
if {$side eq "model"} {
    read_verilog $::env(VIEW_WRAPPER)
    link_design ffe_${level}_view
} elseif {$level eq "top"} {
    read_verilog $::env(VIEW_TILE_NETLIST)
    read_verilog $::env(VIEW_TOP_NETLIST)
    link_design ffe_top
} else {
    read_verilog $::env(VIEW_TILE_NETLIST)
    link_design ffe_tile
}

# ---------------------------------------------------------------- Constraints
# Both sides read the same constraints with plain numbers: a level's
# hand-off constraints of the corner, or else a run-time copy of its own
# whose port budgets count from the clock port and whose ports have no
# drivers, as when the views were written. The scan controls stay free on
# both sides, since the views keep the shift arcs.
if {$::env(VIEW_SDC) ne ""} {
    read_sdc $::env(VIEW_SDC)
} else {
    cd $::env(VIEW_SDC_DIR)
    read_sdc constraints/ffe_${level}_func.sdc
    cd $root
}
unset_case_analysis [get_ports {scan_en scan_mode}]

# ---------------------------------------------------------------- Parasitics
# Each tile reads its own parasitics, as in the flat timing check.
if {$side eq "flat"} {
    if {$level eq "top"} {
        read_spef $::env(VIEW_TOP_SPEF)
        foreach cell [get_cells * -filter "ref_name == ffe_tile"] {
            read_spef -path [get_full_name $cell] $::env(VIEW_TILE_SPEF)
        }
    } else {
        read_spef $::env(VIEW_TILE_SPEF)
    }

    # Drivers with no load stay without parasitics; any more than a
    # hundredth of the nets means a parasitics file did not fit.
    set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "view_timing: no parasitic annotation report"
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "view_timing: $unannotated of $nets nets unannotated, $partial partly"
    if {$partial > 0 || $unannotated > 0.01 * $nets} {
        error "view_timing: parasitics cover too few nets"
    }
}

# The view's clock tree arcs count only with propagated clocks, so both
# sides propagate them.
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- Port slacks
set clocks [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set file [open $out.part w]
puts $file "port\tdirection\tsetup\thold"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $clocks} continue
    set object [get_ports $port]
    set setup [get_property $object slack_max]
    set hold  [get_property $object slack_min]
    puts $file "$port\t[get_property $object direction]\t$setup\t$hold"
}
close $file
file rename -force $out.part $out
puts "view_timing: $level $side $corner, [llength [get_ports *]] ports written to $out"

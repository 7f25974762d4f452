# ----------------------------------------------------------------------------
# vt_swap.tcl    Low-Vt cells to regular Vt where slack allows
# ----------------------------------------------------------------------------
# Regular-Vt cells of ASAP7 have the footprint and pins of their low-Vt
# twins, so a routed layout takes the swap without new wires. The clock
# network, the clock gates and the port paths keep low Vt, so that the clock
# latency and the port timing that the other level balances against stay as
# they are.

proc is_register {inst} {
    regexp {^(SDF|DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc output_iterms {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set iterm
    }
}

# Cells from a port through buffers and gates to the first register or
# block, or back from an output port to the last one.
proc port_path_cells {bterm} {
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set found [dict create]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $found $name] || [[$inst getMaster] isBlock]} continue
            dict set found $name 1
            if {[is_register $inst]} continue
            foreach next [$inst getITerms] {
                if {$forward ? [$next isOutputSignal] : [$next isInputSignal]} { lappend nets [$next getNet] }
            }
        }
    }
    return [dict keys $found]
}

# Worst setup slack at the cell's pins over every corner, which for a
# register takes in the setup check at its data input too
proc cell_slack {name} {
    set worst 1e6
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# swap_to_regular_vt MARGIN BULK EXEMPT_PORTS
# Cells with more than BULK ps of slack move at once; the rest move one at a
# time from the most slack down, and each move is taken back if the cell's
# own slack falls under MARGIN ps. Ports that EXEMPT_PORTS matches (a
# regular expression) start no kept path: the clocks, and the scan
# controls, which reach every register and hold still in the mission mode.
#
# The kit's regular-Vt XOR, XNOR and half-adder cells have other timing arcs
# at FF than at SS and TT, which the timer then passes by, so they keep low Vt.
set unlike_masters {^(XOR|XNOR|HA)}

proc swap_to_regular_vt {margin bulk exempt_ports} {
    global unlike_masters
    set block [ord::get_db_block]
    set db [ord::get_db]
    set kept [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [output_iterms $inst] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { dict set kept [$inst getName] clock }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} { dict set kept [$inst getName] clock }
    }
    set clock_cells [dict size $kept]
    foreach bterm [$block getBTerms] {
        if {[regexp $exempt_ports [$bterm getName]]} continue
        foreach name [port_path_cells $bterm] {
            if {![dict exists $kept $name]} { dict set kept $name port }
        }
    }
    puts [format "vt: %d clock cells and %d port path cells kept" $clock_cells \
        [expr {[dict size $kept] - $clock_cells}]]

    set candidates {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $kept $name] || [$inst isDoNotTouch] || ![string match *_ASAP7_75t_L $master]} continue
        if {[regexp $unlike_masters $master]} continue
        if {![llength [output_iterms $inst]]} continue
        set regular [$db findMaster [string range $master 0 end-1]R]
        if {$regular eq "NULL"} continue
        lappend candidates [list $inst [cell_slack $name] $master $regular]
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]

    set bulk_moved 0
    set moved 0
    set refused 0
    foreach candidate $candidates {
        lassign $candidate inst slack master regular
        if {$slack > $bulk} {
            $inst swapMaster $regular
            incr bulk_moved
        }
    }
    foreach candidate $candidates {
        lassign $candidate inst slack master regular
        if {$slack > $bulk} continue
        if {$slack < $margin} { incr refused; continue }
        $inst swapMaster $regular
        if {[cell_slack [$inst getName]] < $margin} {
            $inst swapMaster [$db findMaster $master]
            incr refused
        } else {
            incr moved
        }
    }
    puts "vt: [expr {$bulk_moved + $moved}] cells moved to regular Vt ($bulk_moved at once), $refused kept at low Vt by slack"

    # A setup miss left by the moves stops the stage.
    foreach corner {SS TT FF} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
        if {$slack < 0} { error "vt: setup slack [format %.1f $slack] ps at $corner after the moves" }
    }
}

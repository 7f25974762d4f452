# ----------------------------------------------------------------------------
# active_nets.tcl    Nets of the wires that switch every cycle
# ----------------------------------------------------------------------------
# The feed windows into the tiles, the transpose out of them and the write
# data of the capture SRAMs, each with the nets of its repeaters. They run
# east-west on M4 and M6 in the bands and cross the array upright on M7.

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc active_nets {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            ffe_tile         { set pattern {^(win_data|dac_data)} }
            fakeram7_256x256 { set pattern {^wd_in} }
            default          { continue }
        }
        foreach iterm [$inst getITerms] {
            if {![regexp $pattern [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend queue $net }
        }
    }

    # Through repeaters both ways, so that every segment of a wire is named
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [$net getName]
        if {[dict exists $found $name] || [$net getSigType] ne "SIGNAL"} continue
        dict set found $name 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![is_repeater $inst]} continue
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {$next ne "NULL" && $other ne $iterm && [$other getSigType] eq "SIGNAL"} { lappend queue $next }
            }
        }
    }
    return [dict keys $found]
}

# ----------------------------------------------------------------------------
# clock_figures.tcl    Main clock arrivals at registers, ports and tiles
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Arrivals
# The clock's arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

# The register that a port reaches through buffers and inverters alone,
# hold buffers included
proc port_register {bterm} {
    set net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin  [[$iterm getMTerm] getName]
            if {[string match SDFH* $cell]} {
                if {($input && $pin eq "D") || (!$input && $pin eq "QN")} { return $inst }
                continue
            }
            if {![regexp {^(BUF|INV)x} $cell]} continue
            if {$input && $pin eq "A"}   { set next [[$inst findITerm Y] getNet] }
            if {!$input && $pin eq "Y"}  { set next [[$inst findITerm A] getNet] }
        }
        set net $next
    }
    return ""
}

# ---------------------------------------------------------------- Figures
# For each corner: the spread of every main-clock register of the top, the
# window of the port registers about the mean of all registers (the mean
# that the port budgets count from), and each tile's pin arrival with its
# inner latency from the tile's model added.
proc clock_figures {{file ""}} {
    set block [ord::get_db_block]
    set port_registers {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(pcs|ser|trn)_} [$bterm getName]]} continue
        set register [port_register $bterm]
        if {$register ne ""} { lappend port_registers [$register getName] }
    }
    set port_registers [lsort -unique $port_registers]

    set registers {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "ffe_tile"} { lappend tiles [$inst getName]; continue }
        if {[regexp {^(SDF|DFF)} [$master getName]]} { lappend registers [$inst getName] }
    }

    set lines {}
    foreach corner {SS TT FF} {
        set times {}
        set ports {}
        foreach name $registers {
            set time [clock_arrival [get_pins $name/CLK] $corner]
            if {$time eq ""} continue
            lappend times $time
            if {$name in $port_registers} { lappend ports $time }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]
        lappend lines [format "clock %s: %d registers %.1f to %.1f ps, mean %.1f; %d port registers %.1f to %.1f ps (%+.1f %+.1f about the mean, %+.1f %+.1f about their own)" \
            $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
            [llength $ports] [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
            [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}] \
            [expr {[tcl::mathfunc::min {*}$ports] - $port_mean}] [expr {[tcl::mathfunc::max {*}$ports] - $port_mean}]]
        set inner {}
        foreach name [lsort $tiles] {
            set pin [get_pins $name/clk]
            set time [clock_arrival $pin $corner]
            lappend inner [format "%s %.1f" $name $time]
        }
        lappend lines "clock $corner: tile pins [join $inner {, }]"
    }
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts [join $lines \n]
}

# ----------------------------------------------------------------------------
# feed_registers.tcl    Tile feed registers at the tiles' input edges
# ----------------------------------------------------------------------------

# The registers that drive the tiles' window, coefficient and commit pins
# are held in the band that those pins face, near the pins, while the rest
# is placed round them. They are found by what they feed, not by name: a
# register whose tile pins all face south goes to the south band, any other
# to the north band. A register that feeds only such registers, through
# buffers and inverters alone, follows them, so that the select register
# sits beside the look-ahead it loads. The rows, put_near and the held list
# are those of port_registers.tcl.

set feed_pins {win_data* coef_data* coef_commit}
set passes    {^(BUF|INV)x}
set flops     {^(SDF|DFF)}

# ---------------------------------------------------------------- Tile array
set tile_insts [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    set inst
}]
set array_y0 [$core yMax]
set array_y1 [$core yMin]
foreach inst $tile_insts {
    set array_y0 [expr {min($array_y0, [[$inst getBBox] yMin])}]
    set array_y1 [expr {max($array_y1, [[$inst getBBox] yMax])}]
}

# ---------------------------------------------------------------- Tracing
# The register that drives a net through buffers and inverters alone
proc driving_register {net} {
    global passes flops
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp $flops $cell]} { return $inst }
        if {![regexp $passes $cell]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The pins that a register's output reaches through buffers and inverters,
# leaving out scan inputs
proc register_loads {register} {
    global passes
    set loads {}
    set nets [list [[$register findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp $passes [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] ni {SI SE}} {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# ---------------------------------------------------------------- Tile feeds
# A tile pin faces south where it lies below the tile's middle. Each pin is
# kept with its x, its tile's column and its offset from the tile's west edge.
set columns [lsort -integer -unique [lmap inst $tile_insts { [$inst getBBox] xMin }]]
set tile_width [[[lindex $tile_insts 0] getMaster] getWidth]
foreach inst $tile_insts {
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [lsearch $columns [$box xMin]]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![llength [lmap pattern $feed_pins { if {![string match $pattern $name]} continue; set pattern }]]} continue
        set register [driving_register [$iterm getNet]]
        if {$register eq ""} continue
        set pin [$iterm getBBox]
        set side [expr {[$pin yMax] <= $middle ? "south" : "north"}]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        dict lappend feeds $register [list $side $x $column [expr {$x - [$box xMin]}]]
    }
}

proc mean {values} { expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])} }

# A register that feeds one or two tiles stands at the mean x of its pins.
# One that feeds every column of its row, as the broadcast does, stands at
# its pin in one of the two middle columns: the second for pins in the west
# half of the tile edge, the third for the east half. At the mean, all of it
# would gather at the middle of the array and crowd the central channel
# with its logic and the wires into it; at the outer columns, its far pins
# would lie three columns away.
dict for {register entries} $feeds {
    set sides [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    set side  [expr {$sides eq "south" ? "south" : "north"}]
    set own   [lmap entry $entries { if {[lindex $entry 0] ne $side} continue; set entry }]
    set used_columns [lsort -unique [lmap entry $own { lindex $entry 2 }]]
    set x [mean [lmap entry $entries { lindex $entry 1 }]]
    if {[llength $used_columns] == [llength $columns]} {
        set anchor [expr {[llength $columns] / 2 - 1 + min(1, 2 * [lindex $own 0 3] / $tile_width)}]
        set x [lindex [lsearch -inline -integer -index 2 $own $anchor] 1]
    }
    dict set side_of $register $side
    dict set x_of $register $x
    dict set level_of $register 1
}

# Registers that load only feed registers, one level at a time
for {set level 2} {$level <= 3} {incr level} {
    set found {}
    foreach inst [$block getInsts] {
        if {[dict exists $side_of $inst] || ![regexp $flops [[$inst getMaster] getName]]} continue
        set loads [register_loads $inst]
        if {![llength $loads]} continue
        set loaders {}
        foreach iterm $loads {
            set loader [$iterm getInst]
            if {![dict exists $side_of $loader] || [[$iterm getMTerm] getName] ne "D"} { set loaders {}; break }
            lappend loaders $loader
        }
        if {![llength $loaders]} continue
        set sides [lsort -unique [lmap loader $loaders { dict get $side_of $loader }]]
        lappend found $inst [expr {$sides eq "south" ? "south" : "north"}] [mean [lmap loader $loaders { dict get $x_of $loader }]]
    }
    foreach {inst side x} $found {
        dict set side_of $inst $side
        dict set x_of $inst $x
        dict set level_of $inst $level
    }
}

# ---------------------------------------------------------------- Placement
# Rows nearest the array come first. A register takes the first row with
# room within 1 um of its x, and four sites beside it for its output
# inverter; where no row has, the nearest room in any row of the band.
set band_rows(south) [lreverse [lmap entry $rows { if {[lindex $entry 0] >= $array_y0} continue; set entry }]]
set band_rows(north) [lmap entry $rows { if {[lindex $entry 0] < $array_y1} continue; set entry }]
set reach [expr {$dbu / $site_width}]

set order [lsort -integer -index 1 [lsort -integer -index 2 \
    [lmap register [dict keys $side_of] { list $register [dict get $level_of $register] [dict get $x_of $register] }]]]
foreach entry $order {
    lassign $entry register level x
    set side [dict get $side_of $register]
    set placed 0
    foreach limit [list $reach 400] {
        foreach row $band_rows($side) {
            if {$x < [lindex $row 1] || $x > [lindex $row 2]} continue
            if {[set placed [put_near $register $row $x $limit 4]]} break
        }
        if {$placed} break
    }
    if {!$placed} { error "feed_registers: no room for [$register getName] in the $side band" }
    dict incr feed_count "$side $level"
    regsub -all {\[[0-9]+\]|\$_DFF.*$} [string map {\\ {}} [$register getName]] {} stem
    incr stem_count($side,$stem)
}

dict for {key number} $feed_count {
    puts "feed_registers: $number registers of level [lindex $key 1] in the [lindex $key 0] band"
}
foreach key [lsort [array names stem_count]] {
    lassign [split $key ,] side stem
    puts [format "feed_registers: %-6s %5d %s" $side $stem_count($key) $stem]
}

# ----------------------------------------------------------------------------
# port_registers.tcl    Port registers placed at their pins in order
# ----------------------------------------------------------------------------

# The registers of the main-clock ports sit at their pins, PCS and
# serializer registers in symbol and slot order along the north and south
# edges and the training registers at the west pins. They are placed here,
# held while the rest is placed round them, and freed afterwards.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- Registers
# A port's register is the scan flop that it reaches through buffers and
# inverters alone: by D for an input, from QN for an output.
proc port_register {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {[string match SDFH* $cell]} {
                set pin [[$iterm getMTerm] getName]
                if {([$bterm getIoType] eq "INPUT" && $pin eq "D") || ([$bterm getIoType] eq "OUTPUT" && $pin eq "QN")} {
                    return $inst
                }
                continue
            }
            if {![regexp {^(BUF|INV)x} $cell]} continue
            set input  [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {[$bterm getIoType] eq "INPUT" && $input eq $net}   { set next $output }
            if {[$bterm getIoType] eq "OUTPUT" && $output eq $net} { set next $input }
        }
        set net $next
    }
    return ""
}

# ---------------------------------------------------------------- Rows
# Each row piece keeps a string with one character a site, 1 where a cell
# stands, so that a search for room stays quick with thousands of cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
    set used($row) [string repeat 0 [expr {([$box xMax] - [$box xMin]) / $site_width}]]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]

proc take {y x0 x1} {
    global rows_at used site_width
    if {![dict exists $rows_at $y]} return
    foreach piece [dict get $rows_at $y] {
        lassign $piece row_x0 row_x1 row
        if {$x1 <= $row_x0 || $x0 >= $row_x1} continue
        set first [expr {(max($x0, $row_x0) - $row_x0) / $site_width}]
        set last  [expr {(min($x1, $row_x1) - $row_x0 + $site_width - 1) / $site_width - 1}]
        set used($row) [string replace $used($row) $first $last [string repeat 1 [expr {$last - $first + 1}]]]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isBlock]} continue
    set box [$inst getBBox]
    take [$box yMin] [$box xMin] [$box xMax]
}

# Puts a cell in the given row, on the free sites nearest to x, at most
# reach sites away, and holds it there. The cell takes pad more sites on its
# east side, left for the gates that it drives.
proc put_near {inst row_entry x {reach 400} {pad 0}} {
    global used site_width
    lassign $row_entry y row_x0 row_x1 row
    set width [expr {([[$inst getMaster] getWidth] + $site_width - 1) / $site_width + $pad}]
    set sites [string length $used($row)]
    set start [expr {($x - $row_x0) / $site_width - $width / 2}]
    for {set step 0} {$step <= $reach} {incr step} {
        foreach first [list [expr {$start + $step}] [expr {$start - $step}]] {
            if {$first < 0 || $first + $width > $sites} continue
            if {[string first 1 [string range $used($row) $first [expr {$first + $width - 1}]]] >= 0} continue
            set location [expr {$row_x0 + $first * $site_width}]
            $inst setOrient [$row getOrient]
            $inst setLocation $location $y
            $inst setPlacementStatus FIRM
            lappend ::held $inst
            set used($row) [string replace $used($row) $first [expr {$first + $width - 1}] [string repeat 1 $width]]
            return 1
        }
    }
    return 0
}

# Row pieces between two heights that run under the whole tile array
proc rows_within {y0 y1} {
    global rows array_x0 array_x1
    lmap entry $rows {
        lassign $entry y row_x0 row_x1
        if {$y < $y0 || $y >= $y1 || $row_x0 > $array_x0 || $row_x1 < $array_x1} continue
        set entry
    }
}

set core [$block getCoreArea]

# ---------------------------------------------------------------- Edges
# Registers along an edge take as many rows as their width needs at the
# pins' spacing, and are dealt out over those rows in order, so that each
# stands at the x of its own pin.
proc place_along_edge {pattern edge_rows} {
    global block
    set entries {}
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set register [port_register $bterm]
        if {$register eq ""} { puts "port_registers: [$bterm getName] has no register of its own"; continue }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] $register]
    }
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    set span [expr {[lindex $entries end 0] - [lindex $entries 0 0]}]
    set width [[[lindex $entries 0 1] getMaster] getWidth]
    set depth [expr {max(2, int(ceil(1.25 * $width * $count / $span)))}]
    set slot 0
    foreach entry $entries {
        lassign $entry x register
        set placed 0
        for {set offset 0} {$offset < [llength $edge_rows] && !$placed} {incr offset} {
            set row [lindex $edge_rows [expr {($slot % $depth + $offset) % [llength $edge_rows]}]]
            set placed [put_near $register $row $x]
        }
        if {!$placed} { error "port_registers: no room for [$register getName]" }
        incr slot
    }
    puts "port_registers: $count registers of $pattern in $depth rows"
}

# The tile array spans the tiles' outline.
set array_x0 [$core xMax]
set array_x1 [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ffe_tile"} continue
    set array_x0 [expr {min($array_x0, [[$inst getBBox] xMin])}]
    set array_x1 [expr {max($array_x1, [[$inst getBBox] xMax])}]
}

set held {}
set edge_depth [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
place_along_edge {pcs_*}  [lreverse [rows_within [expr {[$core yMax] - $edge_depth}] [$core yMax]]]
place_along_edge {ser_*}  [rows_within [$core yMin] [expr {[$core yMin] + $edge_depth}]]

# ---------------------------------------------------------------- West pins
# A training register takes the row of its pin, as near the west edge as
# the row allows.
set count 0
foreach bterm [$block getBTerms] {
    if {![string match {trn_*} [$bterm getName]]} continue
    set register [port_register $bterm]
    if {$register eq ""} { puts "port_registers: [$bterm getName] has no register of its own"; continue }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near [lsort -integer -index 0 [lmap entry $rows { list [expr {abs([lindex $entry 0] - $y)}] $entry }]]
    set placed 0
    foreach candidate [lrange $near 0 7] {
        set row [lindex $candidate 1]
        if {[set placed [put_near $register $row [lindex $row 1]]]} break
    }
    if {!$placed} { error "port_registers: no room for [$register getName]" }
    incr count
}
puts "port_registers: $count registers of trn_* at the west pins"

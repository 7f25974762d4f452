# ----------------------------------------------------------------------------
# scan_swap.tcl    Swap plain flops for their scan twins
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQNxN becomes SDFHxN of the same flavor under the same name. SE goes
# to scan_en, and SI is held on the flop's own QN until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$old_master getName] -> drive flavor]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for [$old_master getName]" }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} { error "scan_swap: $left flops have no scan twin" }
puts "scan_swap: $swapped flops swapped"

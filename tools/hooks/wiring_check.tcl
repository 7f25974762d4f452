# wiring_check.tcl    laypnr counts opens and shorts of the routed wires
set faults [check_wiring]

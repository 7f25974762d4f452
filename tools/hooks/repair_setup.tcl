# repair_setup.tcl    laypnr's repairs without its crosstalk cures
#
# The repairs otherwise buffer every net into or over a hardened block for
# edges under about 118 ps, against switching neighbours. No limit of the
# design asks for that; the slew limits of the constraints stand.
set_signoff_parts -noise_cures 0

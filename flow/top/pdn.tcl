# ----------------------------------------------------------------------------
# pdn.tcl    Top supply grid from the cell rails to M9
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, without which the drop analysis stops.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# ---------------------------------------------------------------- Core grid
# Rails on M1 and M2 and straps on M5 and M6 feed the bands' cells; pdngen
# cuts them at the tiles. M7, M8 and M9 straps run over the whole block, and
# the M9 straps are the block's supply pins.
#
# Each M7 pair sits in the middle of the free part of every second period of
# the chip's M7 reservation, so the straps never enter it.
set m7_width   0.544
set m7_spacing 1.0
set m7_pair    [expr {2 * $m7_width + $m7_spacing}]
set m7_offset  [expr {[ord::dbu_to_microns [expr {$m7_reserved + ($m7_period - $m7_reserved) / 2}]] \
                      - $m7_pair / 2 - [ord::dbu_to_microns $core_x0]}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [ord::dbu_to_microns [expr {2 * $m7_period}]] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Vias between M6 and M7, and between M8 and M9, are spaced out so that
# their cuts keep the deck's spacing, which pdngen's arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------- Tiles
# The M7 straps over each tile land on its M6 supply pins.
define_pdn_grid -macro -cells ffe_tile -name tiles -voltage_domains CORE -halo 1.08
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------- SRAMs
# The core's M5 straps cross each SRAM and land on its M4 rails.
define_pdn_grid -macro -cells {fakeram_256x64 fakeram7_256x256} -name srams -voltage_domains CORE -halo 1.08
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

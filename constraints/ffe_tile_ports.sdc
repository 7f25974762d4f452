# ----------------------------------------------------------------------------
# ffe_tile_ports.sdc    Tile port drivers, loads and budgets
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets
# Every port is registered inside the tile, and 60% of the period is left to
# the top on both sides. Delays count from the mean arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_delay [expr {0.6 * $clock_period}]

# North edge: symbol window, coefficients and commit
set north_inputs [get_ports {win_data[*] coef_data[*] coef_commit rst}]
set_input_delay {*}$outside -max $outside_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# South edge: DAC codes
set_output_delay {*}$outside -max $outside_delay [get_ports {dac_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dac_data[*]}]

# Scan
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $outside_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

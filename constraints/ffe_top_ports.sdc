# ----------------------------------------------------------------------------
# ffe_top_ports.sdc    Top port drivers, loads and budgets
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {trn_req_ready trn_sts_valid trn_sts_data[*] ring_in_ready ring_out_valid ring_out_data[*]}]

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- PCS (north edge)
set pcs_inputs [get_ports {pcs_data[*] pcs_frame}]
set_input_delay {*}$main_clock -max 445 $pcs_inputs
set_input_delay {*}$main_clock -min 0   $pcs_inputs

# ---------------------------------------------------------------- Serializer (south edge)
set ser_outputs [get_ports {ser_data[*]}]
set_output_delay {*}$main_clock -max 355 $ser_outputs
set_output_delay {*}$main_clock -min 0   $ser_outputs

# ---------------------------------------------------------------- Training (west edge)
set trn_inputs  [get_ports {trn_req_valid trn_req_data[*]}]
set trn_outputs [get_ports {trn_req_ready trn_sts_valid trn_sts_data[*]}]
set_input_delay  {*}$main_clock -max 490 $trn_inputs
set_input_delay  {*}$main_clock -min 0   $trn_inputs
set_output_delay {*}$main_clock -max 445 $trn_outputs
set_output_delay {*}$main_clock -min 0   $trn_outputs

# ---------------------------------------------------------------- Ring (west edge)
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_clock -max 4000 $ring_inputs
set_input_delay  {*}$ring_clock -min 0    $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0    $ring_outputs

# ---------------------------------------------------------------- Scan (west edge)
# Chains 0 to 15 run on the main clock and chain 16 on the ring clock. The
# tester takes a fifth of the chain clock's period on each side, which in
# shift mode is 2 ns.
set main_chains {}
for {set chain 0} {$chain < 16} {incr chain} { lappend main_chains $chain }
set scan_main_inputs  [get_ports [lmap chain $main_chains {format {scan_in[%d]} $chain}]]
set scan_main_outputs [get_ports [lmap chain $main_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$main_clock -max [expr {0.2 * $clock_period}] $scan_main_inputs
set_input_delay  {*}$main_clock -min 0 $scan_main_inputs
set_output_delay {*}$main_clock -max [expr {0.2 * $clock_period}] $scan_main_outputs
set_output_delay {*}$main_clock -min 0 $scan_main_outputs
set_input_delay  {*}$ring_clock -max [expr {0.2 * $ring_period}] [get_ports {scan_in[16]}]
set_input_delay  {*}$ring_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_clock -max [expr {0.2 * $ring_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[16]}]

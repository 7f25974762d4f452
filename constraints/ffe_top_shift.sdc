# ----------------------------------------------------------------------------
# ffe_top_shift.sdc    Top constraints in scan shift mode
# ----------------------------------------------------------------------------

set clock_period 10000
set ring_period  10000
source constraints/ffe_top_clocks.sdc

# ---------------------------------------------------------------- Mode
# Shift mode: every flop loads from its chain, and test mode passes the
# reset pins straight through the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ffe_top_ports.sdc

# ---------------------------------------------------------------- Test reset
# The reset ports pass the bypass to every reset register within one cycle,
# so the tester drives them as it drives the scan inputs, with a fifth of
# the period on each side.
set_input_delay {*}$main_clock -max [expr {0.2 * $clock_period}] [get_ports rst_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max [expr {0.2 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]

source constraints/ffe_top_crossings.sdc

# ---------------------------------------------------------------- Reset synchronizers
# The wire into each synchronizer's first stage keeps the bound and the
# missing hold check of functional mode. The bounds end at the first stages,
# since every other path from the reset ports is timed from the test budget
# above.
set main_reset_first [get_pins {u_reset_main.sync_q[0]*/D}]
set ring_reset_first [get_pins {u_reset_ring.sync_q[0]*/D}]
# Main reset into its synchronizer
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_first
# Ring reset into its synchronizer
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
# No hold check into either synchronizer
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [concat $main_reset_first $ring_reset_first]

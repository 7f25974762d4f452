# ----------------------------------------------------------------------------
# ffe_top_crossings.sdc    Ring bridge and reset synchronizer bounds
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Ring bridge
# The clocks are asynchronous and the bridge is their only crossing. A held
# word is taken two or more main-clock edges after its toggle, so each
# crossing wire is bounded to one main-clock period, without clock latency,
# and has no hold check.
set crossing_bound $clock_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ---------------------------------------------------------------- Resets
# Both resets are asynchronous and enter three-stage synchronizers, so the
# wire to the first stage is bounded to one period of its own clock and has
# no hold check.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period  -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# ffe_top_crossings.sdc    Ring bridge crossing bounds
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Ring bridge
# The clocks are asynchronous and the bridge is their only crossing. A held
# word is taken two or more main-clock edges after its toggle, so each
# crossing wire is bounded to one main-clock period, without clock latency,
# and has no hold check. Between the clocks these reach only the two toggle
# synchronizers' first stages and the registers that take the held words.
set crossing_bound $clock_period
# Request toggle and held access, ring to main
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge toggle and response, main to ring
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check, ring to main
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check, main to ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

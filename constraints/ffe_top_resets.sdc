# ----------------------------------------------------------------------------
# ffe_top_resets.sdc    Reset synchronizer bounds in functional mode
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Resets
# Both resets are asynchronous and enter three-stage synchronizers, so the
# wire to the first stage is bounded to one period of its own clock and has
# no hold check. With scan_mode at 0 the bypass is closed, so in this mode
# the ports reach only the first stages.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period  -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

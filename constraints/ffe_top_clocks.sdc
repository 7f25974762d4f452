# ----------------------------------------------------------------------------
# ffe_top_clocks.sdc    Top clocks, margins and derates
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- Clocks
create_clock -name clk      -period $clock_period [get_ports clk]
create_clock -name ring_clk -period $ring_period  [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ring_clk}]

# ---------------------------------------------------------------- On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

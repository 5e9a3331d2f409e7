# the functional constraints with 9 ns of setup and hold uncertainty on clk_core,
# more than its period, so that every clk_core path misses both checks
source constraints/mvc_top_func.sdc
set_clock_uncertainty -setup 9.0 [get_clocks clk_core]
set_clock_uncertainty -hold 9.0 [get_clocks clk_core]

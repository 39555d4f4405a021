# a hold uncertainty of 3 ns on the core clock, which short paths between registers cannot cover
set_clock_uncertainty -hold 3.0 [get_clocks clk_core]

# clk_core
create_clock -name clk_core -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# test_mode is tied low in functional operation
set_case_analysis 0 [get_ports test_mode]

set clock clk_core
source [file join [file dirname [info script]] demod_part.ports.sdc]

# clk_scan
create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# the tester holds test_mode high for the whole shift
set_case_analysis 1 [get_ports test_mode]

set clock clk_scan
source [file join [file dirname [info script]] demod_part.ports.sdc]

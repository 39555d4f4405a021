# clk_scan
# In shift the PLL is bypassed, so ref_clk reaches the core tree through the bypass arc of u_pll, and
# the APB domain through its test clock mux.
create_clock -name clk_scan -period 40.0 [get_ports ref_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# forwarded copies of the core tree
create_generated_clock -name sample_clk -source [get_ports ref_clk] -master_clock clk_scan -divide_by 1 [get_ports sample_clk]
create_generated_clock -name stream_clk -source [get_ports ref_clk] -master_clock clk_scan -divide_by 1 [get_ports stream_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {sample_clk stream_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {sample_clk stream_clk}]

# test controls
# test_mode selects the bypass of the PLL (BYPASS at 1, EN and DIV fixed), the test clock of the APB
# domain and the reset bypasses. scan_en stays a timed input.
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# scan ports, south edge
# The tester drives and strobes the chains at a quarter of the shift period from the mean arrival.
set scan_outside [at_mean_arrival clk_scan]
set_input_delay {*}$scan_outside -max 10.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# The tester holds the functional inputs and ignores the functional outputs during shift. They keep the
# scan ports' budget so that every port stays constrained.
set functional_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*] m_axis_tready s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*]}]
set functional_outputs [get_ports {smp_ready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid s_apb_prdata[*] s_apb_pready s_apb_pslverr}]
set_input_delay {*}$scan_outside -max 10.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 10.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# The DMA's stream port takes stream_reset_n as an asynchronous reset. In shift it follows rst_n through
# the reset bypass and is bounded to a quarter of the shift period, with no hold check.
set_output_delay 0.0 -clock clk_scan [get_ports stream_reset_n]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports stream_reset_n]
set_false_path -hold -to [get_ports stream_reset_n]

# resets
# The tester holds rst_n and presetn inactive during shift, and the reset bypasses carry them to every
# register. Their paths are bounded to a quarter of the shift period and have no hold check.
set_input_delay 0.0 -clock clk_scan [get_ports {rst_n presetn}]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# PLL lock
# LOCK has no arc to REF. It is taken by synchronizers in the reference and APB domains and bounded to
# one core period, with no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]
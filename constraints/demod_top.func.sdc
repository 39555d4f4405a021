# clk_ref
# The reference is given as 24.999 ns so that clk_core, its third, stays within 8.333 ns.
create_clock -name clk_ref -period 24.999 [get_ports ref_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk_ref]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ref]

# clk_core
# The PLL multiplies the reference by three. Its Liberty has only the bypass arc to CLKOUT, which the
# generated clock replaces at that pin, so clk_ref never reaches the core tree in this mode.
create_generated_clock -name clk_core -source [get_ports ref_clk] -multiply_by 3 [get_pins u_pll/CLKOUT]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# forwarded copies of clk_core
create_generated_clock -name sample_clk -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports sample_clk]
create_generated_clock -name stream_clk -source [get_pins u_pll/CLKOUT] -divide_by 1 [get_ports stream_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {sample_clk stream_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {sample_clk stream_clk}]

# clk_apb
create_clock -name clk_apb -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_apb]

# test controls
# In functional use the test inputs are held at 0, so the test clock and reset muxes pass the functional
# clocks and synchronized resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# sample input, west edge
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_tag[*]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.3 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.3 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# packet stream, east edge
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max 4.2 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
set_input_delay {*}$core_outside -max 4.2 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# The DMA's stream port takes stream_reset_n as an asynchronous reset and synchronizes its release itself.
# Its path from the core reset register is bounded to one core period and has no hold check.
set_output_delay 0.0 -clock clk_core [get_ports stream_reset_n]
set_max_delay 8.333 -ignore_clock_latency -to [get_ports stream_reset_n]
set_false_path -hold -to [get_ports stream_reset_n]

# APB, east edge
set apb_inputs [get_ports {s_apb_paddr[*] s_apb_psel s_apb_penable s_apb_pwrite s_apb_pwdata[*]}]
set apb_outputs [get_ports {s_apb_prdata[*] s_apb_pready s_apb_pslverr}]
set apb_outside [at_mean_arrival clk_apb]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# scan outputs
# In functional use the chains' last registers drive scan_out, which nothing outside reads, and the
# north partitions' chains reach their ports across the die. The ports keep the stream's budget and
# their hold check, and their setup is timed in shift alone.
set_output_delay -clock clk_core -max 4.2 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# resets
# rst_n and presetn are asserted asynchronously and reach only reset synchronizers here. The delay to
# the synchronizers is bounded to one period of the fastest clock they serve, and has no hold check.
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0.0 -clock clk_apb [get_ports presetn]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# PLL lock
# LOCK has no arc to REF. It is taken by synchronizers in the reference and APB domains and bounded to
# one core period, with no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_pins u_pll/LOCK]
set_false_path -hold -from [get_pins u_pll/LOCK]

# crossings between clk_apb and the other clocks
# Every path between the APB domain and the core or reference domain ends at a synchronizer's first
# stage or at handshake data that is held from request to acknowledge. Each is bounded to one period of
# the capturing clock, without clock latency, and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_core]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_apb]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_apb] -to [get_clocks clk_ref]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_apb]
set_false_path -hold -from [get_clocks clk_apb] -to [get_clocks {clk_core clk_ref}]
set_false_path -hold -from [get_clocks {clk_core clk_ref}] -to [get_clocks clk_apb]

# the stream's valid output left without its output delay, so it ends no constrained path
unset_output_delay -clock clk_core [get_ports m_axis_tvalid]

# the interface's budgets against the forwarded clocks
# The channelizer launches the samples and takes smp_ready on sample_clk, and the DMA's stream port runs on
# stream_clk, so the interface's budgets (3.3 ns on smp_*, 4.2 ns on m_axis_*, at least 0 ns) hold against
# those clocks at their ports too. Each group is {name clock direction budget ports}. Flat timing and the
# top's ECO load one corner when they use them, since with several a generated clock's latency mixes them.
set ::forwarded_budgets {
  sample_inputs sample_clk input 3.3 {smp_valid smp_i[*] smp_q[*] smp_tag[*]}
  sample_ready sample_clk output 3.3 {smp_ready}
  stream_outputs stream_clk output 4.2 {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}
  stream_ready stream_clk input 4.2 {m_axis_tready}
}

# each group's budgets beside the constraints' own
proc apply_forwarded_budgets {group clock direction budget ports} {
  set ports [get_ports $ports]
  if {$direction eq "input"} {
    set_input_delay -clock $clock -max $budget -add_delay $ports
    set_input_delay -clock $clock -min 0.0 -add_delay $ports
  } else {
    set_output_delay -clock $clock -max $budget -add_delay $ports
    set_output_delay -clock $clock -min 0.0 -add_delay $ports
  }
}

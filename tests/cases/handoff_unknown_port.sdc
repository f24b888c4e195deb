# Hand-off constraints for the reading check that name s_axis_tkeep, a port the block does not have

# clocks
create_clock -name clk -period 7.69 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk: input stream
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tkeep}]
set_input_delay -clock clk -max 3.4 $stream_inputs
set_input_delay -clock clk -min 0.0 $stream_inputs

# clk: output stream
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay -clock clk -max 3.4 $stream_outputs
set_output_delay -clock clk -min 0.0 $stream_outputs

# Constraints with no port delays and one port name that matches nothing
create_clock -name clk -period 7.69 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_input_delay -clock clk 3.4 [get_ports s_axis_data]

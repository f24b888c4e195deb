# ati_engine, functional mode

# clocks
create_clock -name clk -period 7.69 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.255 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Scan shift is off and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# Data inputs come from a buf_4 of the abutting tile DMA or chip logic, clocks from a buf_8 of the chip tree.
# Each output sees a buf_4 input on the other side and about 40 um of wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_load 0.010 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# clk: input and output streams
# The DMA's 3.4 ns stays at 130 MHz. It is 44% of the 7.69 ns period, more than its 40% share, so the block
# meets a tighter budget than the abutment needs.
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 3.4 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.4 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# clk: memory test
# The chip's test controller or a host register block drives the start and reads the results from registers on clk,
# so these pins get the streams' budget.
set test_inputs [get_ports mbist_start]
set test_outputs [get_ports {mbist_done mbist_fail[*]}]
set_input_delay {*}$core_outside -max 3.4 $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max 3.4 $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs

# clk: scan ports of the core chains, 0 to 6 (the stitching puts the ring's chain last)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.4 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.4 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

# ring_clk: configuration ring and the ring's scan chain
set ring_inputs [get_ports {ring_sin ring_shift ring_load scan_in[7]}]
set ring_outputs [get_ports {ring_sout scan_out[7]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# resets
# Both resets are asserted asynchronously and released through a synchronizer in their own domain, so they have no
# clock at the pin. Each gets a zero delay on its own clock for the checks, its assertion is bounded to one core
# cycle, and its hold check is dropped.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay 7.69 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk crossings
# The clocks are asynchronous. Every path between them ends on a two-flop synchronizer or on the core's copy of the
# ring's holding register, which is taken only after the synchronized request while that register stands still.
# Each such path is bounded to one core cycle so that the synchronizer's latency covers it, and has no hold check.
set_max_delay 7.69 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 7.69 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Scan capture constraints

# Cell and wire variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the core clock at both clock muxes and the functional input of every scan flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the pads' core side too, because the crossing search passes no constant through a pad cell
set_case_analysis 1 [get_pins u_pad_test_mode/p2c]
set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

# Board edges and loads
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Capture clock on the core clock pad. Every domain runs on it behind the clock muxes, and no
# crossing exception is given, so hold between the domain trees is checked here.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Clock tree slew. Every clock pin must stay inside the slew range that its cell is characterized
# for, at every corner that this file is read at. The flops' CLK tables reach 2.507 ns at the slow
# corner, and the SRAM's A_CLK tables, which end at its max_transition, reach 0.595 ns at the slow,
# 0.476 ns at the typical and 0.38 ns at the fast corner. The lowest of these is the limit.
set_max_transition 0.38 -clock_path [all_clocks]

# Inputs, 0 ns to 10 ns after the edge
set_input_delay -max 10.0 -clock core_clk [get_ports {arr_data[*] arr_valid ring_in}]
set_input_delay -min 0.0 -clock core_clk [get_ports {arr_data[*] arr_valid ring_in}]

# Outputs, valid 10 ns before the next edge
set_output_delay -max 10.0 -clock core_clk [all_outputs]
set_output_delay -min 0.0 -clock core_clk [all_outputs]

# Pad reset: the synchronizers are bypassed, so it reaches every reset pin directly. The tester
# holds it steady through shift and capture, so it is bounded like an asynchronous input instead of
# timed against the clock.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

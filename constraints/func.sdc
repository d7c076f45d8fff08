# Functional mode constraints

# Cell and wire variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the test controls at their functional values. The layout flow sets TEST_CONTROLS_FREE so that
# repair also sees the shift and capture paths through the scan and clock muxes.
if {![info exists ::env(TEST_CONTROLS_FREE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # Hold the pads' core side too, because the crossing search passes no constant through a pad cell
  set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
  set_case_analysis 0 [get_pins u_pad_scan_en/p2c]

  # Disable the scan data checks. Their Liberty arcs carry no condition on the scan enable, but with
  # scan_en low SCD is never sampled, and the chain heads would count as crossings from arr_clk.
  set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]
}

# Board edges and loads
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Core clock
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Playout clocks and interrupt, 12 ns from the core clock pad
set_output_delay -max -4.5 -clock core_clk [get_ports {play_clk[*] irq}]
set_output_delay -min 0.0 -clock core_clk [get_ports {play_clk[*] irq}]

# Arrival clock
create_clock -name arr_clk -period 10.0 [get_ports arr_clk]
set_clock_uncertainty -setup 0.2 [get_clocks arr_clk]
set_clock_uncertainty -hold 0.05 [get_clocks arr_clk]

# Arrival bus, valid from 4.5 ns before to 1.0 ns after the forwarded edge
set_input_delay -max 5.5 -clock arr_clk [get_ports {arr_data[*] arr_valid}]
set_input_delay -min 1.0 -clock arr_clk [get_ports {arr_data[*] arr_valid}]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Ring input, 2 ns to 12 ns after the edge
set_input_delay -max 12.0 -clock ring_clk [get_ports ring_in]
set_input_delay -min 2.0 -clock ring_clk [get_ports ring_in]

# Ring output, 2 ns to 12 ns after the edge. The minimum stays so that hold repair delays ring_out
# at the fast corner.
set_output_delay -max 28.0 -clock ring_clk [get_ports ring_out]
set_output_delay -min -2.0 -clock ring_clk [get_ports ring_out]

# Clock tree slew. Every clock pin must stay inside the slew range that its cell is characterized
# for, at every corner that this file is read at. The flops' CLK tables reach 2.507 ns at the slow
# corner, and the SRAM's A_CLK tables, which end at its max_transition, reach 0.595 ns at the slow,
# 0.476 ns at the typical and 0.38 ns at the fast corner. The lowest of these is the limit.
set_max_transition 0.38 -clock_path [all_clocks]

# Core to arrival domain: Gray-coded time stamp, FIFO read pointer and the synchronized reset state.
# Every bit lands on a two-flop synchronizer, so only the skew between bits matters.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks arr_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks arr_clk]

# Arrival to core domain: FIFO write pointer and storage, drop counters, reset handshake. The storage
# is read only after its Gray pointer has passed a synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks arr_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks arr_clk] -to [get_clocks core_clk]

# Ring to core domain: command bundle held behind a synchronized toggle, and the soft reset, which
# asserts the core resets asynchronously and is released by their synchronizers.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring domain: reply bundle behind a synchronized toggle, and the core reset state.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Ring to arrival domain: the arrival soft reset, released by the domain's synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks arr_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks arr_clk]

# Pad reset: asynchronous to every clock and released by one synchronizer in each domain, so it is
# bounded like a crossing.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Layout with free test controls
if {[info exists ::env(TEST_CONTROLS_FREE)]} {
  # Time the scan enable against the core clock, so that the flow sizes its buffer tree. Sign-off
  # holds it constant in every mode.
  set_input_delay 0.0 -clock core_clk [get_ports scan_en]

  # Time the scan and ring inputs against the core clock too, so that hold is repaired on their
  # shift and capture paths, which sign-off times against core_clk.
  set_input_delay 0.0 -clock core_clk -add_delay [get_ports {arr_data[*] arr_valid ring_in}]

  # The clock muxes also pass core_clk to the arrival and ring registers here. The budgets of those
  # ports against arr_clk and ring_clk hold for their own registers alone, so their paths from and to
  # core_clk registers, which exist only in the test modes at 40 ns, are cut. Hold repair on these
  # inputs would otherwise stop at the crossing bound.
  set_false_path -from [get_clocks {arr_clk ring_clk}] \
    -through [get_pins {u_pad_arr_data_*/p2c u_pad_arr_valid/p2c u_pad_ring_in/p2c}] -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -to [get_ports ring_out]
}

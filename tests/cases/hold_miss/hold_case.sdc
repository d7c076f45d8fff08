# Hold miss case constraints

create_clock -name clk -period 1.2 [get_ports clk]
set_propagated_clock [all_clocks]

# Take setup slack below 1 ns without touching hold
set_clock_uncertainty -setup 1.0 [all_clocks]

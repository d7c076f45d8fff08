# Clock gating constraints of synthesis

# Time the pad reset and the test-mode select to the core clock, in place of the crossing bound and
# the constant of the functional constraints. Synthesis gates no register whose asynchronous reset
# it cannot time to the register's clock, and every core reset pin is reached from both ports
# through the synchronizers' test bypass.
unset_path_exceptions -from [get_ports core_rst_n]
unset_case_analysis [get_pins u_pad_test_mode/p2c]
set_input_delay 0.0 -clock core_clk [get_ports {core_rst_n test_mode}]

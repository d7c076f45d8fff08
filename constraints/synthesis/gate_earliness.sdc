# Clock lead of the clock gates

# A gate takes a leaf buffer's place under its tap, and the tree brings its registers to the free
# ones' arrival, so the gate sees the clock early by its own delay. sg13g2_slgcp_1 into eight flops
# (0.035 pF) takes 0.26 to 0.33 ns at the slow corner for an input slew of 0.10 to 0.17 ns, while the
# leaf stage that it replaces took 0.081 ns (median) and 0.204 ns (worst) in release 1.1's tree.
# Synthesis reads this once the netlist is built, to time the gate enables against it.
set_clock_latency -0.30 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] \
  -filter "name == CLK"]

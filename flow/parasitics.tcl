# Wire parasitics

# Estimate wires by the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Give every via its resistance per cut from the technology LEF, as sign-off's
# extraction does. The platform sets 2 ohms, which makes the clock trees'
# via stacks look ten times too good and skews the balance between taps.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
}

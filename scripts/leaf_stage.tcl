# Leaf stage delay of the core clock tree

source [file join [file dirname [info script]] session.tcl]

# Measure the last tree stage ahead of each core register, whose place a clock gate takes, at the
# slow corner
set corner slow_1p08V_125C
set report_file [file normalize [require_env LEAF_REPORT]]
set sdc_file [file normalize [require_env LAYOUT_SDC]]
set layout_file [layout_file]
file mkdir [file dirname $report_file]

open_corner $corner $layout_file [list $sdc_file] -label "Leaf stage"

# Measure each flop's last stage: the buffer or inverter that drives its clock pin
set rows {}
set stages {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "direction == input"] {
  if { ![get_property $pin is_clock] } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_memory_cell] == 1 || [string match *u_macro [get_full_name $cell]] } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    fail_now "[get_full_name $pin] has [llength $driver] drivers"
  }
  set driver_cell [get_cells -of_objects $driver]
  set master [get_property $driver_cell ref_name]
  if { ![regexp {^sg13g2_(buf|inv)_} $master] } {
    continue
  }
  # Take the falling edge at an inverter's input, the one that makes the flop's rising edge
  set input [get_pins -of_objects $driver_cell -filter "direction == input"]
  set edge [expr { [string match sg13g2_inv_* $master] ? "fall" : "rise" }]
  set stage [expr { [pin_arrival $pin rise] - [pin_arrival $input $edge] }]
  lappend stages $stage
  lappend rows [list [get_full_name $cell] $master [format %.4f $stage]]
}
if { [llength $stages] == 0 } {
  fail_now "no core register is driven by a tree buffer or inverter"
}

# Write every flop's stage and the spread of them
set sorted [lsort -real $stages]
set count [llength $sorted]
proc share { sorted fraction } {
  return [lindex $sorted [expr { min([llength $sorted] - 1, int(floor($fraction * [llength $sorted]))) }]]
}
set channel [open $report_file w]
puts $channel "# Last clock tree stage ahead of each core_clk flop, $corner, [file tail $layout_file]"
puts $channel "# flops $count min [format %.4f [lindex $sorted 0]] median [format %.4f [share $sorted 0.5]]\
  p90 [format %.4f [share $sorted 0.9]] p99 [format %.4f [share $sorted 0.99]] max [format %.4f [lindex $sorted end]]"
puts $channel "# flop\tleaf cell\tstage (ns)"
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel
puts "Leaf stage: $count flops, median [format %.3f [share $sorted 0.5]] ns, p90 [format %.3f [share $sorted 0.9]] ns,\
  max [format %.3f [lindex $sorted end]] ns"
puts "Leaf stage: written to $report_file"

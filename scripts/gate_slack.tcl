# Clock gate enable slack

source [file join [file dirname [info script]] session.tcl]

# Time a placed layout at the slow corner with the gates' clock lead, and write each clock
# gate's enable slack
set corner slow_1p08V_125C
set report_file [file normalize [require_env GATE_REPORT]]
set sdc_file [file normalize [require_env LAYOUT_SDC]]
set lead_file [file normalize [require_env GATE_LEAD_SDC]]
set layout_file [layout_file]
file mkdir [file dirname $report_file]

# Read the corner with ideal clocks, as the gates see them before the tree
open_corner $corner $layout_file [list $sdc_file $lead_file] -label "Gate slack" -ideal 1

# Take each gate's worst setup slack at its enable pin
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
if { [llength $gates] == 0 } {
  fail_now "the layout holds no clock gate"
}
set rows {}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "name == GATE"]
  lappend rows [list [get_full_name $gate] [pin_slack $pin]]
}
set rows [lsort -real -index 1 $rows]

set channel [open $report_file w]
puts $channel "# Enable setup slack of each clock gate, $corner, [file tail $layout_file], clock lead from [file tail $lead_file]"
puts $channel "# gate\tslack (ns)"
foreach row $rows {
  puts $channel [format "%s\t%.3f" {*}$row]
}
close $channel

# Show the worst enable path
report_checks -path_delay max -to [get_pins -of_objects [get_cells [lindex $rows 0 0]] -filter "name == GATE"] \
  -fields {slew cap fanout}
set negative 0
foreach row $rows {
  if { [lindex $row 1] < 0 } {
    incr negative
  }
}
puts [format "Gate slack: %d gates, worst enable slack %.3f ns at %s, %d under 0" [llength $rows] \
  [lindex $rows 0 1] [lindex $rows 0 0] $negative]
puts "Gate slack: written to $report_file"

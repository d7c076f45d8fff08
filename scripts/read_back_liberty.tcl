# Hand-off timing model read back

source [file join [file dirname [info script]] session.tcl]

set design acr_chip
set lib_file [file normalize [require_env READBACK_LIBERTY]]
set report_file [file normalize [require_env READBACK_REPORT]]
if { ![file exists $lib_file] } {
  fail_now "no file $lib_file"
}

# Read the model alone
puts "Read-back, timing model: reading [file tail $lib_file]"
read_liberty $lib_file
set libraries [get_libs *]
if { [llength $libraries] != 1 } {
  fail_now "[file tail $lib_file] gives [llength $libraries] libraries"
}
set library [get_name [lindex $libraries 0]]
set cells [get_lib_cells */*]
if { [llength $cells] != 1 || [get_name [lindex $cells 0]] != $design } {
  fail_now "$library holds [llength $cells] cells, not the one cell $design"
}
set cell [lindex $cells 0]

# Take the operating point from the file's header
set channel [open $lib_file]
set header [read $channel 4000]
close $channel
set operating {}
foreach key {nom_voltage nom_temperature} {
  if { ![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $header -> value] } {
    fail_now "no $key in [file tail $lib_file]"
  }
  lappend operating $key $value
}
set rails [regexp -all -inline {voltage_map\("?(\w+)"?,\s*([0-9.]+)\)} $header]

# Count the pins by direction and the arcs by role
set report [open $report_file w]
puts $report "library\t$library"
puts $report "cell\t$design"
dict for {key value} $operating {
  puts $report "$key\t$value"
}
foreach {match rail volts} $rails {
  puts $report "voltage_map\t$rail\t$volts"
}
set directions {}
foreach pin [get_lib_pins [get_full_name $cell]/*] {
  set direction [get_property $pin direction]
  dict incr directions $direction
  puts $report "pin\t[get_name $pin]\t$direction"
}
set roles {}
set arcs 0
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
  incr arcs [llength [$arc_set timing_arcs]]
}
dict for {role count} $roles {
  puts $report "arc_sets\t$role\t$count"
}
puts $report "arcs\t$arcs"
close $report

puts "Read-back, timing model: library $library, cell $design at [dict get $operating nom_voltage] V and\
  [dict get $operating nom_temperature] C"
puts "Read-back, timing model: pins [join [dict keys $directions] /] [join [dict values $directions] /],\
  [llength [$cell timing_arc_sets]] arc sets with $arcs arcs"
if { ![dict exists $directions input] || ![dict exists $directions output] || $arcs == 0 } {
  fail_now "$design has no input pin, no output pin or no arc"
}
puts "Read-back, timing model: done"

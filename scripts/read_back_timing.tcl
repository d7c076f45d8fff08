# Hand-off netlist, SPEF and SDC read back

source [file join [file dirname [info script]] session.tcl]

set design acr_chip
set corner [require_env READBACK_CORNER]
set mode [require_env READBACK_MODE]
corner_views $corner
set view_dir [file normalize [require_env READBACK_VIEWS]]
set report_file [file normalize [require_env READBACK_REPORT]]
set netlist $view_dir/$design.v
set spef $view_dir/${design}_$corner.spef
set sdc $view_dir/${design}_$mode.sdc
foreach input [list $netlist $spef $sdc] {
  if { ![file exists $input] } {
    fail_now "no file $input"
  }
}
set tag "Read-back, $corner $mode"

# Read the kit's views of the corner
puts "$tag: reading the kit's LEF and Liberty"
foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef $sram_master.lef] {
  read_lef [platform_dir]/lef/$lef
}
set libraries [read_corner_liberty $corner]

# Link the netlist and find every instance without a library cell
puts "$tag: linking [file tail $netlist]"
read_verilog $netlist
link_design $design
set instances [get_cells *]
set unlinked {}
set masters {}
foreach instance $instances {
  set lib_cell [get_property $instance liberty_cell]
  if { $lib_cell == "NULL" || $lib_cell == "" } {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  } else {
    dict incr masters [get_name $lib_cell]
  }
}
set ports [get_ports *]

# Annotate the wires and list the drivers left without parasitics
puts "$tag: reading [file tail $spef]"
read_spef $spef
set annotation_file [file rootname $report_file].annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [split [read $channel] "\n"]
close $channel
set unannotated {}
set dangling {}
set listing 0
foreach line $annotation {
  if { [regexp {^Found ([0-9]+) unannotated drivers} $line -> count] } {
    set listing 1
    set unannotated_count $count
    continue
  }
  if { [regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count] } {
    set listing 2
    set partial_count $count
    continue
  }
  set pin_name [string trim $line]
  if { $pin_name == "" || $listing == 0 } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin == "" } {
    set pin [get_ports -quiet $pin_name]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if { $net != "" } {
    set loads [expr { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 }]
  }
  if { $listing == 1 && $loads == 0 } {
    lappend dangling $pin_name
  } else {
    lappend unannotated $pin_name
  }
}
if { ![info exists unannotated_count] || ![info exists partial_count] } {
  fail_now "the annotation report has no driver counts"
}

# Apply the mode's constraints and time the corner
puts "$tag: reading [file tail $sdc]"
read_sdc $sdc
set clocks {}
foreach clock [all_clocks] {
  lappend clocks "[get_name $clock] [format %.3f [get_property $clock period]]"
}
set setup [sta::format_time [sta::worst_slack_cmd max] 3]
set hold [sta::format_time [sta::worst_slack_cmd min] 3]

# Take the worst slack at each group of pads, the margin against its board budget
set port_slacks {}
foreach {group direction patterns} {
  arrival from {arr_data[*] arr_valid}
  ring_in from ring_in
  ring_out to ring_out
  play_clk to {play_clk[*]}
  irq to irq
} {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -$direction [get_ports $patterns] -path_delay $delay -group_path_count 1]
    if { [llength $paths] } {
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      lappend slacks untimed
    }
  }
  lappend port_slacks $group $slacks
}

# Write the session's findings
set report [open $report_file w]
puts $report "corner\t$corner"
puts $report "mode\t$mode"
foreach library $libraries {
  puts $report "liberty\t[file tail $library]"
}
puts $report "instances\t[llength $instances]"
puts $report "ports\t[llength $ports]"
foreach port $ports {
  puts $report "port\t[get_full_name $port]\t[get_property $port direction]"
}
puts $report "unlinked\t[llength $unlinked]"
foreach name $unlinked {
  puts $report "unlinked_instance\t$name"
}
puts $report "nets\t[llength [get_nets *]]"
puts $report "unannotated_drivers\t$unannotated_count"
puts $report "partially_unannotated_drivers\t$partial_count"
puts $report "unannotated_with_loads\t[llength $unannotated]"
foreach name $unannotated {
  puts $report "unannotated_pin\t$name"
}
puts $report "driver_only\t[llength $dangling]"
foreach name $dangling {
  puts $report "driver_only_pin\t$name"
}
foreach clock $clocks {
  puts $report "clock\t$clock"
}
puts $report "worst_setup_slack_ns\t$setup"
puts $report "worst_hold_slack_ns\t$hold"
dict for {group slacks} $port_slacks {
  puts $report "port_slack_ns\t$group\t[join $slacks \t]"
}
close $report

puts "$tag: [llength $instances] instances, [llength $unlinked] without a library cell, [llength $ports] ports"
puts "$tag: $unannotated_count unannotated drivers ([llength $dangling] drive no load), $partial_count partly annotated"
puts "$tag: clocks [join $clocks {, }], worst setup slack $setup ns, worst hold slack $hold ns"
if { [llength $unlinked] } {
  fail_now "[llength $unlinked] instances have no library cell, first [lindex $unlinked 0]"
}
if { [llength $unannotated] } {
  fail_now "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
}
if { ![llength $clocks] } {
  fail_now "[file tail $sdc] defines no clock"
}
puts "$tag: done"

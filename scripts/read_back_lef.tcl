# Hand-off abstract read back

source [file join [file dirname [info script]] session.tcl]

proc require_file { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail_now "$name is not set"
  }
  set path [file normalize $::env($name)]
  if { ![file exists $path] } {
    fail_now "no file $path"
  }
  return $path
}

set design acr_chip
set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set lef_file [require_file READBACK_LEF]
set report_file [file normalize $::env(READBACK_REPORT)]

# Read the abstract over the technology
puts "Read-back, abstract: reading [file tail $tech_lef] and [file tail $lef_file]"
read_lef $tech_lef
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
if { $master == "NULL" } {
  fail_now "[file tail $lef_file] holds no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

# List every pin with its use, layers and shapes
set report [open $report_file w]
puts $report "macro\t$design"
puts $report "class\t[$master getType]"
puts $report "size_um\t[format %.3f $width] [format %.3f $height]"
set empty_pins {}
foreach mterm [$master getMTerms] {
  set layers {}
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if { [lsearch $layers $layer] < 0 } {
        lappend layers $layer
      }
      lappend shapes [format "%.1f,%.1f,%.1f,%.1f" \
        [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
    }
  }
  if { ![llength $shapes] } {
    lappend empty_pins [$mterm getName]
  }
  puts $report "pin\t[$mterm getName]\t[$mterm getSigType]\t[$mterm getIoType]\t[join $layers ,]\t[join $shapes { }]"
}

# List the obstruction layers
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [lsearch $blocked $layer] < 0 } {
    lappend blocked $layer
  }
}
puts $report "obstruction\t[join $blocked ,]"
close $report

puts "Read-back, abstract: $design [format %.3f $width] x [format %.3f $height] um,\
  [llength [$master getMTerms]] pins, obstructions on [join $blocked {, }]"
if { [llength $empty_pins] } {
  fail_now "pins without shapes: [join $empty_pins {, }]"
}
puts "Read-back, abstract: done"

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
set bond_master bondpad_70x70
set supply_pads {VDD {sg13g2_IOPadVdd POWER} VSS {sg13g2_IOPadVss GROUND} IOVDD {sg13g2_IOPadIOVdd POWER}
  IOVSS {sg13g2_IOPadIOVss GROUND}}

proc touches { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 }]
}

proc inside { inner outer } {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  set slack 0.001
  return [expr { $ix0 >= $ox0 - $slack && $iy0 >= $oy0 - $slack && $ix1 <= $ox1 + $slack && $iy1 <= $oy1 + $slack }]
}

# List the bond pad beside each supply pad of the final layout, in microns from the die's lower
# left corner, when started as the layout's session
if { [info exists ::env(READBACK_SUPPLY_TABLE)] } {
  read_layout [file normalize [require_env READBACK_LAYOUT]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set bond_pads {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $bond_master } {
      set box [$inst getBBox]
      lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channel [open $::env(READBACK_SUPPLY_TABLE) w]
  foreach inst [$block getInsts] {
    dict for { net_name pad } $supply_pads {
      if { [[$inst getMaster] getName] != [lindex $pad 0] } {
        continue
      }
      set box [$inst getBBox]
      set pad_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set beside [lmap bond $bond_pads { expr { [touches $bond $pad_box] ? $bond : [continue] } }]
      if { [llength $beside] != 1 } {
        fail_now "supply pad [$inst getName] has [llength $beside] bond pads beside it, not 1"
      }
      lassign [lindex $beside 0] x0 y0 x1 y1
      puts $channel [join [list $net_name [$inst getName] {*}[lmap value \
        [list [expr { $x0 - [$die xMin] }] [expr { $y0 - [$die yMin] }] [expr { $x1 - [$die xMin] }] \
        [expr { $y1 - [$die yMin] }]] { format %.3f [expr { double($value) / $dbu }] }]] "\t"]
    }
  }
  close $channel
  exit 0
}

set tech_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set lef_file [require_file READBACK_LEF]
set layout_file [require_file READBACK_LAYOUT]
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
set pin_boxes [dict create]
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
      dict lappend pin_boxes [$mterm getName] [list $layer [expr { double([$box xMin]) / $dbu }] \
        [expr { double([$box yMin]) / $dbu }] [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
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

# Take the supply pads' bond pads from the final layout in a session of its own, which leaves this
# one as integration would have it
set table_file [file rootname $report_file].supply.tsv
set table_log [file rootname $report_file].supply.log
file delete -force $table_file
puts "Read-back, abstract: reading the supply pads of [file tail $layout_file], log in [file tail $table_log]"
set ::env(READBACK_SUPPLY_TABLE) $table_file
set failed [catch { exec [info nameofexecutable] -no_init -no_splash -exit [file normalize [info script]] >& $table_log }]
unset ::env(READBACK_SUPPLY_TABLE)
if { $failed || ![file exists $table_file] } {
  fail_now "the supply pads of [file tail $layout_file] could not be read, see $table_log"
}
set supply_bonds [dict create]
set channel [open $table_file]
while { [gets $channel line] >= 0 } {
  set fields [split $line "\t"]
  if { [llength $fields] != 6 || ![dict exists $supply_pads [lindex $fields 0]] } {
    fail_now "unparsed line in $table_file: $line"
  }
  dict lappend supply_bonds [lindex $fields 0] [list [lindex $fields 1] [lrange $fields 2 end]]
}
close $channel

# Hold each supply pin to exactly the bond pads of its supply pads, on the top metal
set misplaced {}
dict for { net_name pad } $supply_pads {
  if { ![dict exists $supply_bonds $net_name] } {
    fail_now "the layout has no supply pad [lindex $pad 0] for $net_name"
  }
  set bonds [dict get $supply_bonds $net_name]
  set mterm [$master findMTerm $net_name]
  if { $mterm == "NULL" } {
    lappend misplaced "supply pin $net_name is missing"
    continue
  }
  if { [$mterm getSigType] != [lindex $pad 1] } {
    lappend misplaced "supply pin $net_name is [$mterm getSigType], not [lindex $pad 1]"
  }
  set boxes [expr { [dict exists $pin_boxes $net_name] ? [dict get $pin_boxes $net_name] : {} }]
  foreach box $boxes {
    lassign $box layer
    set rect [lrange $box 1 end]
    set on_bond [llength [lmap bond $bonds { expr { [inside $rect [lindex $bond 1]] ? $bond : [continue] } }]]
    if { $layer != "TopMetal2" || !$on_bond } {
      lappend misplaced [format "supply pin %s has a shape on %s at %s um, not on a supply pad's bond pad" $net_name \
        $layer [join [lmap value $rect { format %.1f $value }] ,]]
    }
  }
  foreach bond $bonds {
    lassign $bond pad_name bond_rect
    set found [llength [lmap box $boxes {
      expr { [lindex $box 0] == "TopMetal2" && [inside [lrange $box 1 end] $bond_rect] ? $box : [continue] }
    }]]
    if { !$found } {
      lappend misplaced "supply pin $net_name is missing on the bond pad of $pad_name"
    }
  }
  set pad_names [lsort [lmap bond $bonds { lindex $bond 0 }]]
  puts $report "supply\t$net_name\t[llength $boxes] shapes\t[llength $bonds] supply pads\t[join $pad_names ,]"
  puts "Read-back, abstract: $net_name on [llength $boxes] shapes, [llength $bonds] supply pads ([join $pad_names {, }])"
}
close $report

puts "Read-back, abstract: $design [format %.3f $width] x [format %.3f $height] um,\
  [llength [$master getMTerms]] pins, obstructions on [join $blocked {, }]"
if { [llength $empty_pins] } {
  fail_now "pins without shapes: [join $empty_pins {, }]"
}
if { [llength $misplaced] } {
  foreach line $misplaced {
    puts "Read-back, abstract: $line"
  }
  fail_now "[llength $misplaced] supply pin faults"
}
puts "Read-back, abstract: done"

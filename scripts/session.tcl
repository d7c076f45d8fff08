# Session set-up for the layout checks

set corners {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C spef LAYOUT_SPEF_SLOW}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C spef LAYOUT_SPEF_TYP}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C spef LAYOUT_SPEF_FAST}
}
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set session_dir [file dirname [file normalize [info script]]]

proc kit_ref {} {
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
}

proc platform_dir {} {
  return $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

proc fail_now { message } {
  puts "FAIL: $message"
  exit 1
}

proc require_env { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail_now "$name is not set"
  }
  return $::env($name)
}

# Take the final database, or a DEF where no database is given
proc layout_file {} {
  if { [info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) != "" } {
    set file [file normalize $::env(LAYOUT_DB)]
  } else {
    set file [file normalize [require_env LAYOUT_DEF]]
  }
  if { ![file exists $file] } {
    fail_now "no file $file"
  }
  return $file
}

proc corner_views { corner } {
  if { ![dict exists $::corners $corner] } {
    fail_now "unknown corner $corner"
  }
  return [dict get $::corners $corner]
}

proc sram_liberty { corner } {
  return [kit_ref]/sg13g2_sram/lib/${::sram_master}_[dict get [corner_views $corner] sram].lib
}

# Read the corner's standard cell, pad and SRAM Liberty, and return the files
proc read_corner_liberty { corner } {
  set views [corner_views $corner]
  set libraries [list [kit_ref]/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views stdcell].lib \
    [kit_ref]/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib [sram_liberty $corner]]
  foreach library $libraries {
    read_liberty $library
  }
  return $libraries
}

proc read_layout { file } {
  if { [file extension $file] == ".odb" } {
    read_db $file
    return
  }
  foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $::sram_master.lef] {
    read_lef [platform_dir]/lef/$lef
  }
  read_def $file
}

# Find the corner's SPEF in its LAYOUT_SPEF_ variable, or return nothing
proc corner_spef { corner } {
  set spef_name [dict get [corner_views $corner] spef]
  if { [info exists ::env($spef_name)] && $::env($spef_name) != "" } {
    return $::env($spef_name)
  }
  return ""
}

# Take the wires from the corner's SPEF, or estimate them from the placement, and return which
proc read_wires { corner } {
  set spef [corner_spef $corner]
  if { $spef != "" } {
    read_spef $spef
    return "SPEF [file tail $spef]"
  }
  source [platform_dir]/setRC.tcl
  estimate_parasitics -placement
  return "platform RC estimate from placement"
}

# Open a corner of the layout for timing and return where its wires came from. The options:
# -label, the prefix of the progress lines; -ideal, to keep the clocks ideal; -spef, a SPEF file
# that replaces the corner's LAYOUT_SPEF_ variable; -estimate flow, to estimate missing wires by
# the flow's own layer values and corner factors instead of the platform's.
proc open_corner { corner layout sdc_files args } {
  set options [dict merge {-label Session -ideal 0 -spef "" -estimate platform} $args]
  set label [dict get $options -label]
  set spef [dict get $options -spef]
  if { $spef == "" } {
    set spef [corner_spef $corner]
  }
  set flow_estimate [expr { $spef == "" && [dict get $options -estimate] == "flow" }]

  # Name the corner as the flow does, since its wire estimates are keyed by that name
  if { $flow_estimate } {
    define_corners [lindex [split $corner _] 0]
  }

  puts "$label: reading the $corner libraries"
  read_corner_liberty $corner
  puts "$label: reading $layout"
  read_layout $layout
  foreach sdc_file $sdc_files {
    read_sdc $sdc_file
  }
  if { ![dict get $options -ideal] } {
    set_propagated_clock [all_clocks]
  }

  # Read or estimate the wires
  if { $spef != "" } {
    read_spef $spef
    set wires "SPEF [file tail $spef]"
  } elseif { $flow_estimate } {
    if { ![info exists ::env(PLATFORM_DIR)] } {
      set ::env(PLATFORM_DIR) [platform_dir]
    }
    uplevel #0 [list source [file join $::session_dir .. flow parasitics.tcl]]
    estimate_parasitics -placement
    set wires "flow estimate from placement"
  } else {
    source [platform_dir]/setRC.tcl
    estimate_parasitics -placement
    set wires "platform RC estimate from placement"
  }
  puts "$label: wires from $wires"
  return $wires
}

# Find the timer's pin of a database pin
proc iterm_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Take a pin's late arrival of an edge, which must be timed
proc pin_arrival { pin { edge rise } } {
  set arrival [get_property $pin arrival_max_$edge]
  if { $arrival == "" || abs($arrival) > 1e9 } {
    fail_now "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

# Take a pin's setup slack, which must be timed
proc pin_slack { pin } {
  set slack [get_property $pin slack_max]
  if { $slack == "" || abs($slack) > 1e9 } {
    fail_now "[get_full_name $pin] is not timed"
  }
  return $slack
}

# Find the die edge nearest to a pad cell
proc side_of { inst } {
  set box [$inst getBBox]
  set die [[ord::get_db_block] getDieArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [list W [expr { $x - [$die xMin] }] E [expr { [$die xMax] - $x }] \
    S [expr { $y - [$die yMin] }] N [expr { [$die yMax] - $y }]]
  set best ""
  foreach { side distance } $distances {
    if { $best == "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

# Print and count a check, and keep it for the report
set failures 0
set checks {}
proc check { passed message } {
  if { $passed } {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
  lappend ::checks [list [expr { $passed ? "pass" : "FAIL" }] $message]
}

# Write an rst table
proc rst_table { channel header rows } {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat "=" $width }] "  "]
  set line_format [join [lmap width $widths { format "%%-%ds" $width }] "  "]
  puts $channel $rule
  puts $channel [string trimright [format $line_format {*}$header]]
  puts $channel $rule
  foreach row $rows {
    puts $channel [string trimright [format $line_format {*}$row]]
  }
  puts $channel $rule
}

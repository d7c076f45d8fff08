# Clock tree slew

set corners {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C spef LAYOUT_SPEF_SLOW}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C spef LAYOUT_SPEF_TYP}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C spef LAYOUT_SPEF_FAST}
}
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set sessions_at_once 3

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

# Find the layout, the constraints of each mode and the report
set report_file [file normalize [require_env SLEW_REPORT]]
set report_stem [file rootname $report_file]
if { [info exists ::env(LAYOUT_DB)] && $::env(LAYOUT_DB) != "" } {
  set layout_file [file normalize $::env(LAYOUT_DB)]
} else {
  set layout_file [file normalize [require_env LAYOUT_DEF]]
}
set modes [dict create]
foreach sdc [require_env LAYOUT_SDCS] {
  dict set modes [file rootname [file tail $sdc]] [file normalize $sdc]
}
foreach input [concat [list $layout_file] [dict values $modes]] {
  if { ![file exists $input] } {
    fail_now "no file $input"
  }
}
file mkdir [file dirname $report_file]

# Measure a single corner and mode when started as a session
if { [info exists ::env(SLEW_SESSION)] } {
  lassign $::env(SLEW_SESSION) corner mode
  set views [dict get $corners $corner]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

  # Read the libraries, the layout and the mode
  puts "Clock slew, $corner $mode: reading the libraries and $layout_file"
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views stdcell].lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_[dict get $views sram].lib
  if { [file extension $layout_file] == ".odb" } {
    read_db $layout_file
  } else {
    foreach lef [list sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef $sram_master.lef] {
      read_lef $platform/lef/$lef
    }
    read_def $layout_file
  }
  read_sdc [dict get $modes $mode]
  set_propagated_clock [all_clocks]

  # Take the wires from the corner's SPEF, or estimate them from the placement
  set spef_name [dict get $views spef]
  if { [info exists ::env($spef_name)] && $::env($spef_name) != "" } {
    set rc_source "SPEF [file tail $::env($spef_name)]"
    read_spef $::env($spef_name)
  } else {
    set rc_source "platform RC estimate from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }

  # Walk each tree from its source through every cell that passes the clock
  # on, and stop at register and SRAM clock pins
  set visited [dict create]
  set worst [dict create]
  set pending {}
  set board_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if { [get_property $source direction] == "input" && [llength [get_ports -quiet [get_full_name $source]]] } {
        set net [get_nets [get_full_name $source]]
        lappend board_nets [get_full_name $net]
      } else {
        set net [get_nets -of_objects $source]
      }
      lappend pending $net
    }
  }

  # Note a pin that carries a clock in this mode. The outside pin of a clock
  # pad is passed, since its slew is the board's input transition.
  proc note_pin { pin record } {
    set name [get_full_name $pin]
    if { [dict exists $::visited $name] } {
      return 0
    }
    dict set ::visited $name 1
    set clocks [get_property $pin clocks]
    if { [llength $clocks] == 0 } {
      return 0
    }
    if { !$record } {
      return 1
    }
    set slew [get_property $pin slew_max]
    foreach clock [lmap clock $clocks { get_full_name $clock }] {
      if { ![dict exists $::worst $clock] } {
        dict set ::worst $clock [list 0 0.0 ""]
      }
      lassign [dict get $::worst $clock] count highest highest_pin
      incr count
      if { $slew > $highest || $highest_pin == "" } {
        set highest $slew
        set highest_pin $name
      }
      dict set ::worst $clock [list $count $highest $highest_pin]
    }
    return 1
  }

  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] == "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [llength [get_lib_cells -quiet -of_objects $cell]] == 0 } {
        continue
      }
      set record [expr { [get_full_name $net] ni $board_nets }]
      if { ![note_pin $pin $record] || [get_property $pin is_register_clock] } {
        continue
      }
      foreach output [get_pins -of_objects $cell] {
        if { $output != $pin && [get_property $output direction] in {output bidirect}
          && [note_pin $output 1] } {
          lappend pending [get_nets -of_objects $output]
        }
      }
    }
  }

  set results [open "$report_stem.$corner.$mode.txt" w]
  puts $results [list session $corner $mode rc $rc_source]
  foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
    if { ![dict exists $worst $clock] } {
      fail_now "the tree of $clock has no pins"
    }
    lassign [dict get $worst $clock] count highest highest_pin
    puts $results [list clock $clock pins $count slew [format "%.3f" $highest] pin $highest_pin]
    puts [format "Clock slew, %s %s: %-8s %6d pins, worst %.3f ns at %s" $corner $mode $clock $count $highest $highest_pin]
  }
  close $results
  exit 0
}

# Read the clock-path transition limits that each mode's constraints set
proc sdc_limits { sdc_file } {
  set channel [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set limits {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*set_max_transition\s} $line] || [string first "-clock_path" $line] < 0 } {
      continue
    }
    if { ![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9]*\.?[0-9]+)(?:\s|$)} $line -> value] } {
      error "unparsed line in $sdc_file: $line"
    }
    if { [regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names] } {
      set clocks [string trim $names]
    } elseif { [string first "all_clocks" $line] >= 0 || ![regexp {\[} $line] } {
      set clocks "*"
    } else {
      error "unparsed objects in $sdc_file: $line"
    }
    lappend limits [list $clocks $value]
  }
  return $limits
}

proc limit_of { limits clock } {
  set found ""
  foreach item $limits {
    lassign $item patterns value
    foreach pattern $patterns {
      if { [string match $pattern $clock] && ($found == "" || $value < $found) } {
        set found $value
      }
    }
  }
  return $found
}

set failures {}
set mode_limits [dict create]
dict for { mode sdc } $modes {
  if { [catch {dict set mode_limits $mode [sdc_limits $sdc]} message] } {
    lappend failures $message
    dict set mode_limits $mode {}
  }
  if { [llength [dict get $mode_limits $mode]] == 0 } {
    puts "Clock slew: [file tail $sdc] sets no clock-path transition limit"
  }
}
set asked ""
if { [info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) != "" } {
  set asked $::env(CLOCK_SLEW_LIMIT)
  if { ![string is double -strict $asked] } {
    fail_now "CLOCK_SLEW_LIMIT is not a number: $asked"
  }
}

# Measure each corner and mode in a session of its own, a few side by side
set tool [info nameofexecutable]
set script [file normalize [info script]]
set running {}
set jobs {}
foreach corner [dict keys $corners] {
  foreach mode [dict keys $modes] {
    lappend jobs [list $corner $mode]
  }
}
proc finish { job channel } {
  lassign $job corner mode
  if { [catch {close $channel}] } {
    lappend ::failures "the $corner $mode session failed, see $::report_stem.$corner.$mode.log"
  }
}
foreach job $jobs {
  lassign $job corner mode
  if { [llength $running] >= $sessions_at_once } {
    finish {*}[lindex $running 0]
    set running [lrange $running 1 end]
  }
  puts "Clock slew: starting the $corner $mode session, log in $report_stem.$corner.$mode.log"
  file delete -force $report_stem.$corner.$mode.txt
  set ::env(SLEW_SESSION) $job
  lappend running [list $job [open "|[list $tool -no_init -no_splash -exit $script] >& $report_stem.$corner.$mode.log" w]]
}
foreach item $running {
  finish {*}$item
}
unset ::env(SLEW_SESSION)

# Judge each tree against its mode's limit
set rows {}
set rc_sources [dict create]
set misses 0
set unchecked 0
foreach job $jobs {
  lassign $job corner mode
  set file "$report_stem.$corner.$mode.txt"
  if { ![file exists $file] } {
    lappend failures "no results from the $corner $mode session"
    continue
  }
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    switch [lindex $line 0] {
      session { dict set rc_sources $corner [dict get [lrange $line 3 end] rc] }
      clock {
        set clock [dict get $line clock]
        set limit [limit_of [dict get $mode_limits $mode] $clock]
        if { $limit == "" && $asked != "" } {
          set verdict "FAIL"
          set shown "none"
          lappend failures "[file tail [dict get $modes $mode]] sets no clock-path transition limit for $clock, but $asked ns was asked for"
        } elseif { $limit == "" } {
          set verdict "no limit"
          set shown "none"
          incr unchecked
        } else {
          set shown $limit
          set verdict [expr { [dict get $line slew] > $limit ? "FAIL" : "pass" }]
          if { $asked != "" && abs($asked - $limit) > 1e-9 } {
            set verdict "FAIL"
            lappend failures "[file tail [dict get $modes $mode]] limits $clock to $limit ns, but $asked ns was asked for"
          }
        }
        if { $verdict == "FAIL" } {
          incr misses
        }
        lappend rows [list $corner $mode $clock [dict get $line pins] [dict get $line slew] $shown $verdict [dict get $line pin]]
      }
      default { lappend failures "unparsed line in $file: $line" }
    }
  }
  close $channel
}

# Write the report
set failures [lsort -unique $failures]
set channel [open $report_file w]
puts $channel "Clock tree slew of $layout_file, propagated clocks, worst of rise and fall"
puts $channel "at every pin of each tree: pad, buffers, gates, muxes and the register and SRAM clock pins."
dict for { corner source } $rc_sources {
  puts $channel "$corner wires: $source"
}
puts $channel ""
puts $channel [format "%-16s %-10s %-8s %6s %8s %8s %-8s %s" Corner Mode Clock Pins "Worst" Limit Result "Worst pin"]
foreach row $rows {
  puts $channel [format "%-16s %-10s %-8s %6d %8s %8s %-8s %s" {*}$row]
}
if { $unchecked > 0 } {
  puts $channel ""
  puts $channel "The constraints set no clock-path transition limit for $unchecked of these trees, so they are reported only."
}
foreach failure $failures {
  puts $channel "FAIL: $failure"
}
close $channel

# Print the result
puts ""
puts [format "%-16s %-10s %-8s %6s %8s %8s %-8s %s" Corner Mode Clock Pins "Worst" Limit Result "Worst pin"]
foreach row $rows {
  puts [format "%-16s %-10s %-8s %6d %8s %8s %-8s %s" {*}$row]
}
puts "Report written to $report_file"
foreach failure $failures {
  puts "FAIL: $failure"
}
if { $misses > 0 || [llength $failures] > 0 } {
  puts "clock_slew: $misses trees failed, [llength $failures] other failures"
  exit 1
}
if { $unchecked > 0 } {
  puts "clock_slew: nothing over a limit, $unchecked trees without one"
} else {
  puts "clock_slew: all passed"
}

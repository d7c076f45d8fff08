# Clock tree slew

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]
set sessions_at_once 3
set pins_named 5

# Find the layout, the constraints of each mode and the report
set report_file [file normalize [require_env SLEW_REPORT]]
set report_stem [file rootname $report_file]
set layout_file [layout_file]
set modes [dict create]
foreach sdc [require_env LAYOUT_SDCS] {
  dict set modes [file rootname [file tail $sdc]] [file normalize $sdc]
}
foreach sdc [dict values $modes] {
  if { ![file exists $sdc] } {
    fail_now "no file $sdc"
  }
}
file mkdir [file dirname $report_file]

# Read the clock-path transition limits back as the timing tool holds them, from the constraints
# that it writes. This takes in whatever form the mode's own file gives them, and leaves out a line
# that a later one overrides.
proc clock_path_limits { sdc_copy } {
  write_sdc $sdc_copy
  set channel [open $sdc_copy]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set limits [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*set_max_transition\s} $line] || [string first "-clock_path" $line] < 0 } {
      continue
    }
    if { ![regexp {^\s*set_max_transition\s+-clock_path\s+(?:-(rise|fall)\s+)?([-+0-9.eE]+)\s+\[get_clocks\s+\{([^\}]+)\}\]\s*$} \
      $line -> edge value names] || ![string is double -strict $value] } {
      fail_now "unparsed line in [file tail $sdc_copy]: $line"
    }
    set edges [expr { $edge == "" ? {rise fall} : $edge }]
    foreach name $names {
      foreach edge $edges {
        dict set limits $name $edge $value
      }
    }
  }
  return $limits
}

# Show a clock's limit as one value, or as rise/fall where they differ or one is missing
proc show_limit { limits clock } {
  set shown {}
  foreach edge {rise fall} {
    if { [dict exists $limits $clock $edge] } {
      lappend shown [format "%.3f" [dict get $limits $clock $edge]]
    } else {
      lappend shown "none"
    }
  }
  if { [lindex $shown 0] == [lindex $shown 1] } {
    return [lindex $shown 0]
  }
  return [join $shown "/"]
}

# Measure a single corner and mode when started as a session
if { [info exists ::env(SLEW_SESSION)] } {
  lassign $::env(SLEW_SESSION) corner mode

  # Read the libraries, the layout and the mode
  puts "Clock slew, $corner $mode: reading the libraries and $layout_file"
  read_corner_liberty $corner
  read_layout $layout_file
  read_sdc [dict get $modes $mode]
  set_propagated_clock [all_clocks]
  set rc_source [read_wires $corner]
  set limits [clock_path_limits $report_stem.$corner.$mode.sdc]

  # Compare the slew at every tree pin with the limit of each clock that it carries
  puts "Clock slew, $corner $mode: walking the clock trees"
  walk_clock_trees
  set worst [dict create]
  set over [dict create]
  dict for { name item } $tree_pins {
    lassign $item pin clocks
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      foreach clock $clocks {
        if { ![dict exists $worst $clock] } {
          dict set worst $clock [list 0 0.0 ""]
          dict set over $clock [dict create]
        }
        lassign [dict get $worst $clock] count highest highest_pin
        if { $edge == "rise" } {
          incr count
        }
        if { $slew > $highest || $highest_pin == "" } {
          set highest $slew
          set highest_pin $name
        }
        dict set worst $clock [list $count $highest $highest_pin]
        if { [dict exists $limits $clock $edge] && $slew > [dict get $limits $clock $edge] } {
          set excess [expr { $slew - [dict get $limits $clock $edge] }]
          if { ![dict exists $over $clock $name] || $excess > [lindex [dict get $over $clock $name] 0] } {
            dict set over $clock $name [list $excess $edge $slew]
          }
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
    set over_pins [lsort -real -decreasing -index 1 \
      [lmap { name item } [dict get $over $clock] { list $name {*}$item }]]
    puts $results [list clock $clock pins $count slew [format "%.3f" $highest] pin $highest_pin \
      limit [show_limit $limits $clock] over [llength $over_pins]]
    foreach item [lrange $over_pins 0 [expr { $pins_named - 1 }]] {
      lassign $item name excess edge slew
      puts $results [list over $clock $name $edge [format "%.4f" $slew]]
    }
    puts [format "Clock slew, %s %s: %-8s %6d pins, worst %.3f ns at %s, limit %s, %d pins over" \
      $corner $mode $clock $count $highest $highest_pin [show_limit $limits $clock] [llength $over_pins]]
  }
  close $results
  exit 0
}

# Measure each corner and mode in a session of its own, a few side by side
set tool [info nameofexecutable]
set script [file normalize [info script]]
set failures {}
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

# Judge each tree against its mode's limit. A tree without a limit fails, since nothing then
# bounds its slew.
set rows {}
set rc_sources [dict create]
set misses 0
set tree_failures {}
foreach job $jobs {
  lassign $job corner mode
  set sdc_name [file tail [dict get $modes $mode]]
  set file "$report_stem.$corner.$mode.txt"
  if { ![file exists $file] } {
    lappend failures "no results from the $corner $mode session"
    continue
  }
  set channel [open $file]
  set over_pins [dict create]
  set trees {}
  while { [gets $channel line] >= 0 } {
    switch [lindex $line 0] {
      session { dict set rc_sources $corner [dict get [lrange $line 3 end] rc] }
      clock { lappend trees $line }
      over {
        lassign $line - clock name edge slew
        dict lappend over_pins $clock "$name ($edge $slew ns)"
      }
      default { lappend failures "unparsed line in $file: $line" }
    }
  }
  close $channel
  if { [llength $trees] == 0 } {
    lappend failures "no trees in the $corner $mode results"
  }
  foreach tree $trees {
    set clock [dict get $tree clock]
    set limit [dict get $tree limit]
    set count [dict get $tree over]
    if { $limit == "none" } {
      set verdict "FAIL"
      lappend tree_failures "$sdc_name sets no clock-path transition limit for $clock"
    } elseif { [string match *none* $limit] } {
      set verdict "FAIL"
      lappend tree_failures "$sdc_name sets a clock-path transition limit for one edge of $clock only ($limit ns)"
    } elseif { $count > 0 } {
      set verdict "FAIL"
      set named [expr { [dict exists $over_pins $clock] ? [dict get $over_pins $clock] : {} }]
      lappend tree_failures "$corner $mode $clock: $count pins over the $limit ns limit, worst [join $named {, }]"
    } else {
      set verdict "pass"
    }
    if { $verdict == "FAIL" } {
      incr misses
    }
    lappend rows [list $corner $mode $clock [dict get $tree pins] [dict get $tree slew] $limit $count $verdict \
      [dict get $tree pin]]
  }
}

# Write the report
set other_failures [lsort -unique $failures]
set failures [concat [lsort -unique $tree_failures] $other_failures]
set row_format "%-16s %-10s %-8s %6s %8s %11s %5s %-6s %s"
set header [list Corner Mode Clock Pins Worst Limit Over Result "Worst pin"]
set channel [open $report_file w]
puts $channel "Clock tree slew of $layout_file, propagated clocks, worst of rise and fall at every pin of each"
puts $channel "tree (pad output, buffers, gates, muxes and the register and SRAM clock pins), against the"
puts $channel "clock-path transition limit of each mode's constraints. Slews and limits are in ns."
dict for { corner source } $rc_sources {
  puts $channel "$corner wires: $source"
}
puts $channel ""
puts $channel [format $row_format {*}$header]
foreach row $rows {
  puts $channel [format $row_format {*}$row]
}
foreach failure $failures {
  puts $channel "FAIL: $failure"
}
close $channel

# Print the result
puts ""
puts [format $row_format {*}$header]
foreach row $rows {
  puts [format $row_format {*}$row]
}
puts "Report written to $report_file"
foreach failure $failures {
  puts "FAIL: $failure"
}
if { [llength $failures] > 0 } {
  puts "clock_slew: $misses of [llength $rows] trees failed, [llength $other_failures] other failures"
  exit 1
}
puts "clock_slew: all [llength $rows] trees passed"

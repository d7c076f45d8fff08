# Wire parasitics

# Capacitance of each corner, of each layer, and of the clock trunk's wires
# Sign-off extracts the layout once with the platform's rules and times its
# slow corner with that capacitance scaled up by 12% and its fast corner with
# it scaled down by 12%. The flow's extraction reads the same rules with
# other capacitance on each layer (Metal2 11% more than sign-off's, Metal4 3%
# less), so the flow extracts with a copy of the rules scaled by layer. On
# the double-width trunk wires sign-off reads 1.37 times the flow's
# resistance and 0.87 of its capacitance. The slow corner's factor is set a
# point below sign-off's to centre the endpoint gaps. The timing correlation
# measures all of these against sign-off's extraction.
set ::corner_capacitance [dict create slow 1.11 fast 0.88]
set ::layer_capacitance [dict create Metal1 0.955 Metal2 0.898 Metal3 0.967 Metal4 1.030 Metal5 0.989]
set ::trunk_rule clock_trunk
set ::trunk_resistance 1.37
set ::trunk_capacitance 0.87

# Estimate wires by the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Scale the estimates at each corner by its capacitance factor
proc scale_estimates { } {
  set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set lines [split [read $platform_rc] \n]
  close $platform_rc
  foreach corner [sta::corners] {
    set name [$corner name]
    if { ![dict exists $::corner_capacitance $name] } {
      error "no capacitance factor for corner $name"
    }
    set factor [dict get $::corner_capacitance $name]
    foreach line $lines {
      if { [regexp {^(set_(?:layer|wire)_rc) (.*)-capacitance (\S+)(.*)$} $line -> command head capacitance tail] } {
        $command -corner $name {*}$head -capacitance [expr { $capacitance * $factor }] {*}$tail
      }
    }
  }
}
scale_estimates

# Give every via its resistance per cut from the technology LEF, as sign-off's
# extraction does. The platform sets 2 ohms, which makes the clock trees'
# via stacks look ten times too good and skews the balance between taps.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  set_layer_rc -via $layer -resistance [expr { $ohms / 1000.0 }]
}

# Write the extraction rules with each layer's capacitance scaled, into the
# folder given, and return their file
proc extraction_rules { folder } {
  set levels [dict create]
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getRoutingLevel] > 0 } {
      dict set levels [$layer getRoutingLevel] [$layer getName]
    }
  }
  set in [open $::env(RCX_RULES)]
  set lines [split [read $in] \n]
  close $in
  set factor 1.0
  set rows 0
  set out_lines {}
  foreach line $lines {
    if { [regexp {^Metal (\d+) (\w+)} $line -> level kind] } {
      set name [expr { [dict exists $levels $level] ? [dict get $levels $level] : "" }]
      set factor [expr { $kind != "RESOVER" && [dict exists $::layer_capacitance $name]
        ? [dict get $::layer_capacitance $name] : 1.0 }]
    } elseif { [string match "DIST count*" $line] } {
      set rows 1
    } elseif { [string match "END DIST*" $line] } {
      set rows 0
    } elseif { $rows && $factor != 1.0 && [llength $line] == 4 } {
      lassign $line distance coupling fringe resistance
      set line [format "%s %g %g %s" $distance [expr { $coupling * $factor }] [expr { $fringe * $factor }] $resistance]
    }
    lappend out_lines $line
  }
  set rules [file join $folder [file tail $::env(RCX_RULES)]]
  set out [open $rules w]
  puts -nonewline $out [join $out_lines \n]
  close $out
  return $rules
}

# Read extracted wires at each corner
# Each corner reads a copy of the flow's SPEF with its capacitance scaled by
# the corner's factor and the trunk nets' values by their own. The copy also
# leaves out the nets from the ports to their pad cells, as sign-off does,
# since the SDC's input transition and load stand for the board there.

# Scale the values of one net's section
proc scale_net { section resistance capacitance } {
  set lines {}
  set part ""
  foreach line [split $section \n] {
    set words [split [string trim $line]]
    if { [string match {\*D_NET *} $line] } {
      set line "[lindex $words 0] [lindex $words 1] [expr { [lindex $words 2] * $capacitance }]"
    } elseif { [string match {\**} $line] } {
      set part [lindex $words 0]
    } elseif { $part == "*CAP" && [llength $words] >= 3 } {
      set line [join [lreplace $words end end [expr { [lindex $words end] * $capacitance }]]]
    } elseif { $part == "*RES" && [llength $words] == 4 } {
      set line [join [lreplace $words end end [expr { [lindex $words end] * $resistance }]]]
    }
    lappend lines $line
  }
  return [join $lines \n]
}

proc corner_wires { spef factor copy } {
  set in [open $spef]
  set text [read $in]
  close $in

  # Scale the capacitance unit
  if { ![regexp -indices -line {^\*C_UNIT\s+(\S+)\s+(\S+)$} $text -> value_at unit_at] } {
    error "$spef has no C_UNIT line"
  }
  set unit [expr { [string range $text {*}$value_at] * $factor }]

  # Find the port nets, which are left out, and the trunk nets
  set ports [dict create]
  set trunks [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { [llength [$net getBTerms]] > 0 } {
      dict set ports [$net getName] 1
    } elseif { $rule != "NULL" && [$rule getName] == $::trunk_rule } {
      dict set trunks [$net getName] 1
    }
  }
  set edits {}
  set counts [dict create ports 0 trunks 0]
  foreach {match index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} $text] {
    set name [string map {\\ {}} $name]
    if { [dict exists $ports $name] } {
      set kind ports
    } elseif { [dict exists $trunks $name] } {
      set kind trunks
    } else {
      continue
    }
    set start [string first "\n*D_NET *$index " $text]
    if { $start < 0 } {
      continue
    }
    incr start
    set end [string first "\n*END" $text $start]
    if { $end < 0 } {
      error "$spef: net $name has no end"
    }
    set end [expr { $end + 4 }]
    if { $kind == "ports" } {
      lappend edits [list $start [expr { $end + 1 }] ""]
    } else {
      lappend edits [list $start $end \
        [scale_net [string range $text $start $end] $::trunk_resistance $::trunk_capacitance]]
    }
    dict incr counts $kind
  }

  # Write the copy
  set out [open $copy w]
  puts -nonewline $out [string range $text 0 [expr { [lindex $value_at 0] - 1 }]]
  puts -nonewline $out $unit
  set from [expr { [lindex $value_at 1] + 1 }]
  foreach edit [lsort -integer -index 0 $edits] {
    lassign $edit start end replacement
    puts -nonewline $out [string range $text $from [expr { $start - 1 }]]
    puts -nonewline $out $replacement
    set from [expr { $end + 1 }]
  }
  puts -nonewline $out [string range $text $from end]
  close $out
  return $counts
}

proc read_corner_wires { spef { folder "" } } {
  if { $folder == "" } {
    set folder [file dirname $spef]
  }
  foreach corner [sta::corners] {
    set name [$corner name]
    if { ![dict exists $::corner_capacitance $name] } {
      error "no capacitance factor for corner $name"
    }
    set factor [dict get $::corner_capacitance $name]
    set copy [file join $folder "[file rootname [file tail $spef]]_$name.spef"]
    set counts [corner_wires $spef $factor $copy]
    puts [format "Wires at corner %s: capacitance times %s, %d port nets left out, %d trunk nets scaled" \
      $name $factor [dict get $counts ports] [dict get $counts trunks]]
    read_spef -corner $name $copy
  }
}

# Changes on a routed layout

# Extract the wires with the technology's rules and time them by the result
define_process_corner -ext_model_index 0 X

proc extract_wires { spef } {
  extract_parasitics -ext_model_file [extraction_rules [file dirname $spef]]
  write_spef $spef
  read_corner_wires $spef
}

# Note each instance's master and place, to find the nets that a change
# touched
proc layout_state { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# Note the length, size and extent of each signal net's wire
proc wire_state { } {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire == "NULL" } {
      dict set state [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set state [$net getName] [list [$wire getLength] [$wire length] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $state
}

proc unrouted_count { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] == "NULL" } {
      incr count
    }
  }
  return $count
}

# Count the nets whose wires differ between two notes
proc wire_changes { before after } {
  set count 0
  dict for { name wire } $after {
    if { ![dict exists $before $name] || [dict get $before $name] != $wire } {
      incr count
    }
  }
  return $count
}

# Count the instances that a change added, removed, resized or moved
proc layout_changes { before } {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set after [layout_state]
  dict for { name place } $after {
    if { ![dict exists $before $name] } {
      dict incr counts added
    } elseif { [lindex $place 0] != [lindex [dict get $before $name] 0] } {
      dict incr counts resized
    } elseif { $place != [dict get $before $name] } {
      dict incr counts moved
    }
  }
  dict for { name place } $before {
    if { ![dict exists $after $name] } {
      dict incr counts removed
    }
  }
  return $counts
}

proc touched_nets { before } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name]
      && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Lock the instances that a change left as they were, or free them again
# Only new, resized and moved cells are then legalized, so that neighbours,
# clock cells among them, keep their places and wires. The gated build does
# this, whose routed trims resize many clock cells.
proc hold_in_place { before locked } {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
      || [dict get $before $name] != [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      continue
    }
    if { $locked && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    } elseif { !$locked && [$inst getPlacementStatus] == "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize and route again what a change touched, and return the number of
# nets routed again. The change runs between the start of an incremental
# global route and this. Repair may also take the wires off nets it only
# looked at, and those count too. The gating flag is clock_balance.tcl's,
# which every hook that routes a change sources too.
proc route_change { before } {
  if { $::clock_gating } {
    hold_in_place $before 1
  }
  detailed_placement
  if { $::clock_gating } {
    hold_in_place $before 0
  }
  set nets [touched_nets $before]
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set unrouted [unrouted_count]
  detailed_route -output_drc $::env(REPORTS_DIR)/route_change_drc.rpt -verbose 0
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/route_change_drc.rpt -verbose 0
  }
  set rerouted [expr { $unrouted - [unrouted_count] }]
  puts "Route change: [llength $nets] nets touched, $rerouted routed again"
  return $rerouted
}

# Changes on a routed layout

# Extract the wires with the technology's rules and time them by the result
define_process_corner -ext_model_index 0 X

proc extract_wires { spef } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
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

# Legalize and route again what a change touched. The change runs between
# the start of an incremental global route and this.
proc route_change { before } {
  detailed_placement
  set nets [touched_nets $before]
  foreach net $nets {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/route_change_drc.rpt -verbose 0
  for { set round 0 } { $round < 3 && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/route_change_drc.rpt -verbose 0
  }
  puts "Route change: [llength $nets] nets routed again"
}

# Clock tree walk

# Note a pin that carries a clock in this mode, once. The pin is kept in tree_pins unless record is 0.
proc note_tree_pin { pin record } {
  set name [get_full_name $pin]
  if { [dict exists $::tree_visited $name] } {
    return 0
  }
  dict set ::tree_visited $name 1
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { [llength $clocks] == 0 } {
    return 0
  }
  if { $record } {
    dict set ::tree_pins $name [list $pin $clocks]
  }
  return 1
}

# Walk each tree from its source through every cell that passes the clock on, and stop at register
# clock pins. This fills tree_pins (name: pin and clocks) and tree_cells (instance: master and the
# clocks that it passes on). The outside pin of a clock pad is left out, because its slew is the
# board's input transition, which the constraints set and the layout cannot change.
proc walk_clock_trees {} {
  set ::tree_visited [dict create]
  set ::tree_pins [dict create]
  set ::tree_cells [dict create]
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

  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set record [expr { [get_full_name $net] ni $board_nets }]
    foreach pin [get_pins -quiet -of_objects $net] {
      if { [get_property $pin direction] == "output" } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if { [llength [get_lib_cells -quiet -of_objects $cell]] == 0 } {
        continue
      }
      if { ![note_tree_pin $pin $record] || [get_property $pin is_register_clock] } {
        continue
      }
      foreach output [get_pins -of_objects $cell] {
        if { $output == $pin || [get_property $output direction] ni {output bidirect}
          || ![note_tree_pin $output 1] } {
          continue
        }
        lappend pending [get_nets -of_objects $output]
        set name [get_full_name $cell]
        set clocks [lindex [dict get $::tree_pins [get_full_name $output]] 1]
        if { [dict exists $::tree_cells $name] } {
          set clocks [lsort -unique [concat $clocks [lindex [dict get $::tree_cells $name] 1]]]
        }
        dict set ::tree_cells $name [list [get_property $cell ref_name] $clocks]
      }
    }
  }
}

proc tree_cell_kind { master } {
  switch -glob $master {
    sg13g2_IOPad* { return "input pad" }
    sg13g2_buf_* { return "buffer" }
    sg13g2_inv_* { return "inverter" }
    sg13g2_lgcp_* - sg13g2_slgcp_* { return "clock gate" }
    sg13g2_mux* { return "mux" }
    sg13g2_dlygate* { return "delay" }
    default { return "other" }
  }
}

# Clock branch arrivals

source [file join [file dirname [info script]] session.tcl]

set corner [require_env CLOCK_CORNER]
set report_file [file normalize [require_env BRANCH_REPORT]]
set layout_file [layout_file]

# Read the corner, estimating missing wires as the clock balance does
set spef [expr { [info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : "" }]
set wires [open_corner $corner $layout_file [list [file normalize [require_env LAYOUT_SDC]]] \
  -label "Clock branches, $corner" -spef $spef -estimate flow]

set block [ord::get_db_block]

proc driver_inst { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    return "NULL"
  }
  return [$driver getInst]
}

proc input_iterm { inst } {
  foreach name {A CLK A0 A1} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Name the branch of a sink by the designed cells above it, and count the
# cells between the sink and the trunk
proc branch_of { iterm } {
  set inst [driver_inst $iterm]
  set depth 0
  set branch "other"
  set gate ""
  while { $inst != "NULL" && $depth < 60 } {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_slgcp_* $master] && $gate == "" } {
      set gate $name
    }
    if { [regexp {^core_clk_(tap|gates|sram|early)_(\w+?)(_stage_[0-9]+)?$} $name -> kind tap] } {
      set branch "${kind}_$tap"
      break
    }
    if { [string match sg13g2_mux2_* $master] } {
      set branch "mux_$name"
      break
    }
    if { [[$inst getMaster] isPad] } {
      break
    }
    incr depth
    set inst [driver_inst [input_iterm $inst]]
  }
  if { $gate != "" } {
    regexp {nco\\?\[([0-9]+)\\?\]} $gate -> index
    if { [info exists index] } {
      set branch "nco_gate_$index"
    } else {
      set branch "${branch}/inferred_gate"
    }
  }
  return [list $branch $depth]
}

# Collect every clock sink of the core clock with its branch
set groups [dict create]
proc add_arrival { key arrival depth } {
  if { ![dict exists $::groups $key] } {
    dict set ::groups $key [list]
  }
  dict lappend ::groups $key [list $arrival $depth]
}

foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if { "core_clk" ni $clocks } {
    continue
  }
  set iterm [$block findITerm [get_full_name $pin]]
  if { $iterm == "NULL" } {
    continue
  }
  lassign [branch_of $iterm] branch depth
  set master [[[$iterm getInst] getMaster] getName]
  set kind [expr { [string match RM_IHPSG13* $master] ? "sram" : "flop" }]
  add_arrival "$kind $branch" [pin_arrival $pin] $depth
}

# Time the test-mode branches with the core clock through the muxes
set test_pin [get_pins u_pad_test_mode/p2c]
set_case_analysis 1 $test_pin
set mux_groups [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if { $iterm == "NULL" } {
    continue
  }
  lassign [branch_of $iterm] branch depth
  if { [string match mux_* $branch] } {
    add_arrival "test $branch" [pin_arrival $pin] $depth
  }
}
unset_case_analysis $test_pin

# Write one line a group
set channel [open $report_file w]
puts $channel [list corner $corner wires $wires]
set flops {}
dict for {key items} $groups {
  set arrivals [lmap item $items { lindex $item 0 }]
  set depths [lmap item $items { lindex $item 1 }]
  if { [lindex $key 0] == "flop" } {
    lappend flops {*}$arrivals
  }
  set line [format "%-6s %-40s %5d  min %.3f  max %.3f  mean %.3f  depth %d-%d" {*}$key [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }] \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
  puts $channel $line
}
set spread [expr { [tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops] }]
puts $channel [format "flop spread %.3f ns over %d flops (%.3f to %.3f)" $spread [llength $flops] \
  [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops]]
close $channel
puts "Clock branches, $corner: written to $report_file"

# Clock balance and hold repair on the routed layout

# Placement-stage repair leaves slow nets within the cells' loose Liberty
# limits and misses hold by up to 0.2 ns at the pads, and the tree, balanced
# on estimated wires, comes out with its branches up to 0.15 ns apart. All
# three are mended here on extracted wires, with an incremental route after
# each change.
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] route_change.tcl]

set block [ord::get_db_block]
set wires $::env(RESULTS_DIR)/5_2_route_wires.spef

# Repair slew and load, which timing repair may have let grow up to the
# cells' own limits, and then hold, on extracted wires
extract_wires $wires
set before [layout_state]
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_hold $::env(ROUTE_HOLD_MARGIN) 0.0 $::env(REPORTS_DIR)/hold_cells.rpt
route_change $before
extract_wires $wires

# Balance the branches on extracted wires to targets taken once, before the
# first change, so that the branches that a round leaves early do not pull
# the middle of the flops, and with it the target, after them
set branches [clock_branches]
set targets [branch_targets $branches reachable]

# Pad each branch by whole stages on estimated wires by its shortfall on
# extracted ones, under an incremental route, and trim the flop branches by
# size on extracted wires. A flop branch is padded by the early rule. The
# third round only trims, since a resized first cell moves the other loads
# of its net, those of an NCO gate group above all.
for { set round 1 } { $round <= 3 } { incr round } {
  set shortfalls [dict create]
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    set shortfall [expr { [dict get $targets $name] - [branch_arrival $kind $sinks] }]
    puts [format "Clock balance: %-12s %+.3f ns from its target on extracted wires, round %d" $name $shortfall $round]
    if { $round == 3 } {
      continue
    }
    if { $kind == "sram" } {
      if { $shortfall < -$::clock_tolerance || $shortfall > $::clock_sram_early + 2 * $::clock_tolerance } {
        dict set shortfalls $name [expr { $shortfall - $::clock_sram_early }]
      }
    } elseif { abs($shortfall) > $::clock_tolerance } {
      dict set shortfalls $name $shortfall
    }
  }

  # Pad the branches that lie off their targets
  if { [dict size $shortfalls] > 0 } {
    estimate_parasitics -placement
    set before [layout_state]
    global_route -start_incremental
    foreach branch $branches {
      lassign $branch name kind iterm sinks
      if { ![dict exists $shortfalls $name] } {
        continue
      }
      set shortfall [dict get $shortfalls $name]
      set target [expr { [branch_arrival $kind $sinks] + $shortfall }]
      pad_branch $name $kind $iterm $sinks $target [expr { $kind == "flops" ? "early" : "nearest" }] [expr { $round == 1 }]
    }
    route_change $before
    extract_wires $wires
  }

  # Trim the gated groups and then the flop branches by size. A resize
  # moves the other loads of the net in front of the resized cell: smaller
  # first stages in an NCO gate group speed up the group's net and took its
  # other gates up to 0.06 ns earlier. Each group's buffer therefore first
  # brings the group's latest branch to the target, and the branches are
  # trimmed again until no trim changes a size.
  set before [layout_state]
  global_route -start_incremental
  trim_gated_groups extracted
  set gate_groups [gate_group_branches $branches]
  for { set pass 1 } { $pass <= 4 } { incr pass } {
    set swaps 0
    dict for { buffer members } $gate_groups {
      set inst [[ord::get_db_block] findInst $buffer]
      set target [dict get $targets [lindex $members 0 0]]
      incr swaps [trim_sizes [list $inst $::clock_branch_sizes] $target [list latest_branch $members] extracted \
        [string range $buffer 9 end]]
    }
    foreach branch $branches {
      lassign $branch name kind iterm sinks
      if { $kind == "flops" && abs([branch_arrival $kind $sinks] - [dict get $targets $name]) > $::clock_trim_tolerance } {
        incr swaps [trim_sizes [branch_trim_choices $name $iterm] [dict get $targets $name] \
          [list branch_arrival $kind $sinks] extracted $name]
      }
    }
    puts "Clock balance: round $round, trim pass $pass, $swaps cells resized"
    if { $swaps == 0 } {
      break
    }
  }
  route_change $before
  extract_wires $wires
}

# Trim the SRAM branch by size on extracted wires, and route the change
for { set round 1 } { $round <= 2 } { incr round } {
  set target [dict get [branch_targets $branches middle] sram]
  if { abs([sram_middle] - $target) <= $::clock_sram_tolerance && [sram_spread] <= $::clock_sram_spread } {
    break
  }
  set before [layout_state]
  global_route -start_incremental
  balance_sram_branch $target extracted
  route_change $before
  extract_wires $wires
}

# Mend hold where the balance took it below the margin
set before [layout_state]
global_route -start_incremental
repair_hold $::env(ROUTE_HOLD_MARGIN) 0.0 $::env(REPORTS_DIR)/hold_cells.rpt
route_change $before
extract_wires $wires

# Report the result
dict set targets sram [dict get [branch_targets $branches middle] sram]
foreach branch $branches {
  lassign $branch name kind iterm sinks
  puts [format "Clock balance: %-12s %.3f ns on extracted wires (target %.3f)" $name \
    [branch_arrival $kind $sinks] [dict get $targets $name]]
}
report_worst_slack -max
report_worst_slack -min

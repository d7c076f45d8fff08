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

# Measure the branches on extracted wires, and pad them on estimated wires by
# the shortfall on extracted ones, under an incremental route. A second round
# takes up what the first left.
set branches [clock_branches]
for { set round 1 } { $round <= 2 } { incr round } {
  set targets [branch_targets $branches reachable]
  set shortfalls [dict create]
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    set shortfall [expr { [dict get $targets $name] - [branch_arrival $kind $sinks] }]
    puts [format "Clock balance: %-12s %+.3f ns from its target on extracted wires" $name $shortfall]
    if { $kind == "sram" } {
      if { $shortfall < -$::clock_tolerance || $shortfall > $::clock_sram_early + 2 * $::clock_tolerance } {
        dict set shortfalls $name [expr { $shortfall - $::clock_sram_early }]
      }
    } elseif { abs($shortfall) > $::clock_tolerance } {
      dict set shortfalls $name $shortfall
    }
  }
  if { [dict size $shortfalls] == 0 } {
    break
  }
  estimate_parasitics -placement
  set before [layout_state]
  global_route -start_incremental
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { [dict exists $shortfalls $name] } {
      pad_branch $name $kind $iterm $sinks [expr { [branch_arrival $kind $sinks] + [dict get $shortfalls $name] }]
    }
  }
  route_change $before
  extract_wires $wires
}

# Trim the gated groups and then the flop branches by size on extracted
# wires, and route the change
# A whole stage is 0.08 to 0.1 ns, so the padding above leaves a branch up to
# half of that off its target. The sizes of the branch's own cells take up
# the rest, in both builds.
for { set round 1 } { $round <= 2 } { incr round } {
  set before [layout_state]
  global_route -start_incremental
  trim_gated_groups extracted
  set targets [branch_targets $branches reachable]
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { $kind == "flops" && abs([branch_arrival $kind $sinks] - [dict get $targets $name]) > $::clock_trim_tolerance } {
      trim_sizes [trim_choices [branch_cells $name] $::clock_branch_sizes] [dict get $targets $name] \
        [list branch_arrival $kind $sinks] extracted $name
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
set targets [branch_targets $branches reachable]
foreach branch $branches {
  lassign $branch name kind iterm sinks
  puts [format "Clock balance: %-12s %.3f ns on extracted wires (target %.3f)" $name \
    [branch_arrival $kind $sinks] [dict get $targets $name]]
}
report_worst_slack -max
report_worst_slack -min

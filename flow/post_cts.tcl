# Clock balance and timing repair after the tree

source [file join [file dirname [info script]] clock_balance.tcl]

# Balance the branches on estimated wires, the flop branches first, since
# the others follow the flops
estimate_parasitics -placement
set branches [clock_branches]
foreach kinds {flops {test sram}} {
  set targets [branch_targets $branches]
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { $kind in $kinds } {
      pad_branch $name $kind $iterm $sinks [dict get $targets $name]
    }
  }
}

# Keep the trunk and its delay cells as built
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match core_clk_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement

# Clock branch balance

# The trunk of clock_tree.tcl ends in branches: a tap with its leaves, a
# clock gate with the registers behind it, the clock mux of another domain
# and the SRAM branch. Each is balanced by a chain of clock buffers and
# inverter pairs in front of its first cell. The flop branches are padded to
# the latest of them, the clock muxes to the same time as the test modes
# clock them, and the SRAM branch to a lead on the flops.

# Each SRAM clock pin leads the middle of the flops' arrivals, so that skew
# is the same by pin arrival and with the SRAM's internal latency added (0.92
# ns at the slow corner and the SRAM clock's slew). That is half the latency,
# less 0.06 ns, by which the SRAMs come out further ahead at sign-off than
# the flow aims for. The lead gains read setup and write hold.
set ::clock_sram_lead 0.40

# Branches are padded until the middles of their arrivals lie within this
set ::clock_tolerance 0.01
set ::clock_pad_steps 40

# Padding units, each a chain from the upstream end, and the sizes that a
# padding cell may be swapped to. The tree holds buffers and inverters only,
# and inverters come in pairs, so that every branch keeps the polarity of
# the trunk. The long chains close large gaps in a few steps.
set ::clock_pad_units {
  {sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1}
  {sg13g2_buf_1}
  {sg13g2_buf_2}
  {sg13g2_buf_4}
  {sg13g2_buf_8}
  {sg13g2_inv_1 sg13g2_inv_1}
  {sg13g2_inv_1 sg13g2_inv_2}
  {sg13g2_inv_2 sg13g2_inv_2}
}
set ::clock_pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2
  sg13g2_inv_4}

# Collect the clock pins that a clock net reaches through buffers and
# inverters
proc clock_sinks { net } {
  set pins {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] } {
        lappend pending [output_net $inst]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pad_pin { port pin } {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  utl::error FLW 411 "Port $port reaches no pad cell."
}

proc sta_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# List the branches: name, kind, the pin to pad in front of, and the clock
# pins behind it
proc clock_branches { } {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if { ![regexp {^core_clk_(tap|gates)_(\w+)$} [$inst getName] -> kind tap] } {
      continue
    }
    set sinks [clock_sinks [output_net $inst]]
    if { $kind == "gates" } {
      foreach gate $sinks {
        set name [[$gate getInst] getName]
        regexp {nco\\?\[([0-9]+)\\?\]} $name -> name
        lappend branches [list gate_$name flops $gate [clock_sinks [output_net [$gate getInst]]]]
      }
    } else {
      lappend branches [list $tap flops [$inst findITerm A] $sinks]
    }
  }
  foreach port {arr_clk ring_clk} {
    foreach sink [clock_sinks [[pad_pin $port p2c] getNet]] {
      set mux [$sink getInst]
      lappend branches [list $port test [$mux findITerm A1] [clock_sinks [output_net $mux]]]
    }
  }
  set sram_branch [$block findInst core_clk_branch_sram]
  lappend branches [list sram sram [$sram_branch findITerm A] [clock_sinks [output_net $sram_branch]]]
  return $branches
}

# Give the middle of the earliest and latest arrivals at the slow corner. A
# test branch is timed with test_mode set, as the core clock reaches it then.
proc branch_arrival { kind sinks } {
  if { $kind == "test" } {
    set test_pin [sta_pin [pad_pin test_mode p2c]]
    set_case_analysis 1 $test_pin
  }
  set arrivals [lmap iterm $sinks { get_property [sta_pin $iterm] arrival_max_rise }]
  if { $kind == "test" } {
    unset_case_analysis $test_pin
  }
  return [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 }]
}

# Give each branch its target: the latest flop branch, and for the SRAMs the
# middle of all flops less the lead
proc branch_targets { branches } {
  set latest 0.0
  set flops {}
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { $kind == "flops" } {
      set latest [expr { max($latest, [branch_arrival $kind $sinks]) }]
      lappend flops {*}$sinks
    }
  }
  set middle [branch_arrival flops $flops]
  set targets {}
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { $kind == "sram" } {
      dict set targets $name [expr { $middle - $::clock_sram_lead }]
    } else {
      dict set targets $name $latest
    }
  }
  return $targets
}

# Move a pin to another net, also on a cell kept from repairs
proc reconnect { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# Put a buffer or inverter in front of a pin, or take it out again. The
# cell joins the placement group of the cell that it feeds. The legalizer
# keeps other cells out of an NCO slot, and would move the padding of a
# clock gate inside a slot up to the slot's depth away from it.
proc add_pad_cell { iterm master_name } {
  set block [ord::get_db_block]
  set index 0
  while { [$block findInst "core_clk_pad_$index"] != "NULL" } {
    incr index
  }
  set name "core_clk_pad_$index"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  reconnect $iterm $net
  foreach output [$inst getITerms] {
    if { [$output getIoType] == "OUTPUT" } {
      $output connect $net
    }
  }
  set group [[$iterm getInst] getGroup]
  if { $group != "NULL" } {
    $group addInst $inst
  }
  set box [[$iterm getInst] getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $inst
}

proc remove_pad_cell { iterm inst } {
  set net [$iterm getNet]
  reconnect $iterm [[$inst findITerm A] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Put a whole unit in front of a pin, its last cell nearest the pin, and
# take it out again in the reverse order
proc add_pad_unit { iterm unit } {
  return [lmap master $unit { add_pad_cell $iterm $master }]
}

proc remove_pad_unit { iterm insts } {
  foreach inst [lreverse $insts] {
    remove_pad_cell $iterm $inst
  }
}

# Give a padding cell another size of the same function
proc swap_pad_cell { inst master_name } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch $kept
}

proc pad_cell_sizes { master_name } {
  regexp {^(sg13g2_[a-z]+)_} $master_name -> family
  return [lsearch -all -inline -glob $::clock_pad_sizes ${family}_*]
}

# List the padding cells in front of a pin, nearest first, up to a count
proc pad_chain { iterm count } {
  set chain {}
  set net [$iterm getNet]
  while { [llength $chain] < $count } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match core_clk_pad_* [[$driver getInst] getName]] } {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Choose among trials: the slowest that stays within the tolerance over the
# target, or else the one nearest the target, if it is nearer than now
proc choose_trial { trials now target } {
  set fit ""
  set nearest ""
  foreach trial $trials {
    set arrival [lindex $trial end]
    if { $arrival <= $target + $::clock_tolerance && $arrival > $now
      && ($fit == "" || $arrival > [lindex $fit end]) } {
      set fit $trial
    }
    if { abs($target - $arrival) < abs($target - $now)
      && ($nearest == "" || abs($target - $arrival) < abs($target - [lindex $nearest end])) } {
      set nearest $trial
    }
  }
  return [expr { $fit != "" ? $fit : $nearest }]
}

# Pad a branch until its arrival comes within the tolerance of a target, on
# estimated wires. Each step tries a new unit of every kind in front of the
# pin. Where no unit fits, it also tries every other size for the last few
# padding cells, which moves the arrival in smaller steps.
proc pad_branch { name kind iterm sinks target } {
  set before [branch_arrival $kind $sinks]
  set now $before
  set steps 0
  while { abs($target - $now) > $::clock_tolerance && $steps < $::clock_pad_steps } {
    set trials {}
    foreach unit $::clock_pad_units {
      set insts [add_pad_unit $iterm $unit]
      estimate_parasitics -placement
      lappend trials [list add $unit [branch_arrival $kind $sinks]]
      remove_pad_unit $iterm $insts
    }
    set chosen [choose_trial $trials $now $target]
    if { $chosen == "" || [lindex $chosen end] > $target + $::clock_tolerance
      || [lindex $chosen end] <= $now } {
      foreach inst [pad_chain $iterm 3] {
        set original [[$inst getMaster] getName]
        foreach master [pad_cell_sizes $original] {
          if { $master != $original } {
            swap_pad_cell $inst $master
            estimate_parasitics -placement
            lappend trials [list swap $inst $master [branch_arrival $kind $sinks]]
          }
        }
        swap_pad_cell $inst $original
      }
      set chosen [choose_trial $trials $now $target]
    }
    if { $chosen == "" } {
      break
    }
    if { [lindex $chosen 0] == "add" } {
      lassign $chosen action unit now
      add_pad_unit $iterm $unit
    } else {
      lassign $chosen action inst master now
      swap_pad_cell $inst $master
    }
    incr steps
  }
  estimate_parasitics -placement
  puts [format "Clock balance: %-12s %.3f ns, padded to %.3f ns (target %.3f) in %d steps" \
    $name $before [branch_arrival $kind $sinks] $target $steps]
}

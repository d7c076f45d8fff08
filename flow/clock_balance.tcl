# Clock branch balance

# The trunk of clock_tree.tcl ends in branches: a tap with its leaves, a
# clock gate with the registers behind it, the clock mux of another domain
# and the SRAM branch. Each is balanced by a count of identical strong stages
# in front of its first cell, the same cell as the trunk's, so that branches
# that match at the slow corner match at the others too. The flop branches
# are brought to the latest of them, the clock muxes to the same time less
# the test lead, and the SRAM branch to a lead on the flops.
set ::clock_stage_cell sg13g2_buf_16
set ::clock_stage_steps 12

# Sizes that trim a flop or test branch after its count of stages
set ::clock_trim_sizes {sg13g2_buf_8 sg13g2_buf_16}

# Sizes that trim the SRAM branch: its stages, the trim stage of each channel
# and the channel's driver. A driver below buf_8 would add about 0.1 ns to
# its channel at the slow corner, more than the trim stage spans.
set ::clock_sram_stage_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_sram_trim_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_sram_driver_sizes {sg13g2_buf_8 sg13g2_buf_16}
set ::clock_sram_tolerance 0.004
set ::clock_sram_spread 0.01

# The gated build legalizes the cells that a routed change moves with every other cell locked, since
# its gated groups leave no room to move the rest; the ungated build keeps release 1.2's legalization
set ::clock_gating [expr { [info exists ::env(CLOCK_GATING)] && $::env(CLOCK_GATING) == 1 }]

# The SRAM branch's stages bring it up to a stage ahead of its target, and
# the trim by size takes up the rest
set ::clock_sram_early 0.05

# The clock muxes of the arrival and ring domains come this much ahead of
# the flops at the slow corner. The lead keeps the test modes' clock at the
# arrival registers as early at the fast corner as release 1.1's, so that
# the scan-in hold at the arrival pads needs no more delay cells, which
# would come off the functional setup of the same pads.
set ::clock_test_lead 0.3

# The routed layout is balanced again where a branch lies further than this
# from its target on extracted wires
set ::clock_tolerance 0.02

# The routed layout's flop branches are trimmed by size where they lie
# further than this from their target
set ::clock_trim_tolerance 0.005

# Collect the clock pins that a clock net reaches through buffers and
# inverters, and through the clock gates that synthesis inferred unless told
# to stop at them
proc clock_sinks { net { through_gates 1 } } {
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
      set master [[$inst getMaster] getName]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        lappend pending [output_net $inst]
      } elseif { $through_gates && [string match sg13g2_slgcp_* $master] && [$iterm getMTerm] != "NULL"
        && [[$iterm getMTerm] getName] == "CLK" && ![string match *u_freq_gate* [$inst getName]] } {
        lappend pending [[$inst findITerm GCLK] getNet]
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
    if { ![regexp {^core_clk_(tap|gates)_([a-z_]+?(_[0-9]+)?)$} [$inst getName] -> kind tap]
      || [string match *_stage_* [$inst getName]] } {
      continue
    }
    set sinks [clock_sinks [output_net $inst] [expr { $kind != "gates" }]]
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
  set sram_branch [$block findInst core_clk_sram_root]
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

# Give each branch its target: the latest flop branch, or once the branches
# are near it, the middle of all flops, raised where a branch has no stage
# to give back, and for the SRAMs the middle of all flops less the lead
proc branch_targets { branches { flop_target latest } } {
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
  if { ![info exists ::clock_sram_lead] } {
    foreach branch $branches {
      lassign $branch name kind iterm sinks
      if { $kind == "sram" } {
        set ::clock_sram_lead [sram_lead $sinks]
      }
    }
  }
  if { $flop_target == "middle" } {
    set latest $middle
  } elseif { $flop_target == "reachable" } {
    set latest $middle
    foreach branch $branches {
      lassign $branch name kind iterm sinks
      if { $kind == "flops" && [stage_in_front $iterm $name] == "NULL" } {
        set latest [expr { max($latest, [branch_arrival $kind $sinks] - $::clock_tolerance) }]
      }
    }
  }
  set targets {}
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { $kind == "sram" } {
      dict set targets $name [expr { $middle - $::clock_sram_lead }]
    } elseif { $kind == "test" } {
      dict set targets $name [expr { $latest - $::clock_test_lead }]
    } else {
      dict set targets $name $latest
    }
  }
  return $targets
}

# Read a constraint table of the SRAM's A_DIN bus from its Liberty text:
# index_1 is the clock slew, index_2 the data slew
proc din_table { text timing_type edge } {
  regexp -indices {bus\s*\(\s*A_DIN\s*\)} $text bus
  set start [lindex $bus 0]
  while { [regexp -indices -start $start {timing_type\s*:\s*(\w+)\s*;} $text found type_at] } {
    set start [lindex $found 1]
    if { [string range $text {*}$type_at] != $timing_type } {
      continue
    }
    set table_at [string first "${edge}_constraint" $text $start]
    regexp -start $table_at {index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*index_2\s*\(\s*"([^"]*)"\s*\)\s*;\s*values\s*\(([^)]*)\)} \
      $text -> index_1 index_2 values
    set values [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+} $values]
    return [list [split $index_1 ,] [split $index_2 ,] $values]
  }
  utl::error FLW 412 "No $timing_type table for A_DIN in the SRAM Liberty."
}

proc table_point { index value } {
  set last [expr { [llength $index] - 1 }]
  for { set i 0 } { $i < $last - 1 && $value > [lindex $index [expr { $i + 1 }]] } { incr i } {}
  set low [lindex $index $i]
  set high [lindex $index [expr { $i + 1 }]]
  set part [expr { max(0.0, min(1.0, ($value - $low) / ($high - $low))) }]
  return [list $i $part]
}

proc table_value { table clock_slew data_slew } {
  lassign $table index_1 index_2 values
  lassign [table_point $index_1 $clock_slew] row row_part
  lassign [table_point $index_2 $data_slew] column column_part
  set width [llength $index_2]
  set corners {}
  foreach r [list $row [expr { $row + 1 }]] {
    foreach c [list $column [expr { $column + 1 }]] {
      lappend corners [lindex $values [expr { $r * $width + $c }]]
    }
  }
  lassign $corners low_low low_high high_low high_high
  set low [expr { $low_low * (1 - $column_part) + $low_high * $column_part }]
  set high [expr { $high_low * (1 - $column_part) + $high_high * $column_part }]
  return [expr { $low * (1 - $row_part) + $high * $row_part }]
}

# Derive the SRAM lead from the slow Liberty. The SRAM latches A_DIN at the
# middle of its setup and hold window, half the window's width after the
# pin. Leading the middle of the flops by half the largest SRAM's latency
# makes the skew by pin arrival equal to the skew with the latency added,
# as the clock report takes that latency for its bound.
proc sram_lead { sram_pins } {
  set channel [open [lindex $::env(ADDITIONAL_SLOW_LIBS) 0]]
  set text [read $channel]
  close $channel
  set tables {}
  foreach edge {rise fall} {
    lappend tables [din_table $text setup_rising $edge] [din_table $text hold_rising $edge] $edge
  }
  set largest 0.0
  foreach iterm $sram_pins {
    set inst [$iterm getInst]
    set clock_slew [get_property [sta_pin $iterm] slew_max_rise]
    set sum 0.0
    set count 0
    foreach { setup hold edge } $tables {
      foreach data [$inst getITerms] {
        if { [$data getNet] == "NULL" || ![string match {A_DIN*} [[$data getMTerm] getName]] } {
          continue
        }
        set data_slew [get_property [sta_pin $data] slew_max_$edge]
        set sum [expr { $sum + ([table_value $hold $clock_slew $data_slew]
          - [table_value $setup $clock_slew $data_slew]) / 2.0 }]
        incr count
      }
    }
    set largest [expr { max($largest, $sum / $count) }]
  }
  puts [format "Clock balance: largest SRAM latency %.3f ns from the slow Liberty, lead %.3f ns" $largest \
    [expr { $largest / 2.0 }]]
  return [expr { $largest / 2.0 }]
}

# Balance every branch on estimated wires, the flop branches first, since
# the others follow the flops, and trim the SRAM drivers last
proc balance_branches { branches flop_target } {
  foreach kinds {flops {test sram}} {
    set targets [branch_targets $branches $flop_target]
    foreach branch $branches {
      lassign $branch name kind iterm sinks
      if { $kind ni $kinds } {
        continue
      }
      set target [dict get $targets $name]
      if { $kind == "sram" } {
        set target [expr { $target - $::clock_sram_early }]
      }
      pad_branch $name $kind $iterm $sinks $target
    }
  }
  balance_sram_branch [dict get [branch_targets $branches $flop_target] sram] estimated
}

proc sram_drivers { } {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp {^core_clk_sram_[0-9]+$} [$inst getName]] } {
      lappend drivers $inst
    }
  }
  return $drivers
}

proc sram_arrivals { { inst "" } } {
  if { $inst == "" } {
    set inst [[ord::get_db_block] findInst core_clk_sram_root]
  }
  return [lmap iterm [clock_sinks [output_net $inst]] { get_property [sta_pin $iterm] arrival_max_rise }]
}

proc sram_spread { } {
  set values [sram_arrivals]
  return [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
}

proc sram_middle { { inst "" } } {
  set values [sram_arrivals $inst]
  return [expr { ([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2 }]
}

proc sram_stages { } {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match core_clk_sram_stage_* [$inst getName]] || [string match core_clk_sram_root* [$inst getName]] } {
      lappend stages $inst
    }
  }
  return $stages
}

# Give the stages that may be resized. The first stage loads the trunk ahead
# of the hub, so its size would move every flop after their balance. The
# root drives the long feed to the channels, which a resize on the routed
# layout would have routed anew.
proc sram_trim_stages { wires } {
  set stages {}
  foreach inst [sram_stages] {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver == "NULL" || ![string match core_clk_sram_* [[$driver getInst] getName]]
      || ($wires != "estimated" && [$inst getName] == "core_clk_sram_root") } {
      continue
    }
    lappend stages $inst
  }
  return $stages
}

proc channel_trim { driver } {
  return [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
}

proc retime { wires } {
  if { $wires == "estimated" } {
    estimate_parasitics -placement
  }
}

# Trim the SRAM branch by size: each channel's pins by its trim stage and
# driver to the latest channel at full size, and then the nine pins together
# by the branch's stages to the target
proc balance_sram_branch { target wires } {
  set drivers [sram_drivers]
  foreach driver $drivers {
    swap_stage_master $driver [lindex $::clock_sram_driver_sizes end]
    swap_stage_master [channel_trim $driver] [lindex $::clock_sram_trim_sizes end]
  }
  retime $wires
  set latest [tcl::mathfunc::max {*}[lmap driver $drivers { sram_middle $driver }]]
  foreach driver $drivers {
    set choices [list [channel_trim $driver] $::clock_sram_trim_sizes $driver $::clock_sram_driver_sizes]
    trim_sizes $choices $latest [list sram_middle $driver] $wires [string range [$driver getName] 9 end]
  }
  trim_sizes [trim_choices [sram_trim_stages $wires] $::clock_sram_stage_sizes] $target sram_middle $wires sram

  # Report the sizes
  set counts [dict create]
  foreach inst [sram_stages] {
    dict incr counts [string range [[$inst getMaster] getName] 7 end]
  }
  set channels [lmap driver $drivers {
    string cat [string range [[[channel_trim $driver] getMaster] getName] 7 end] "/" \
      [string range [[$driver getMaster] getName] 7 end] }]
  puts [format "Clock balance: SRAM trims/drivers %s, stages %s, pins at %.3f ns (target %.3f), %.3f ns apart on %s wires" \
    [join $channels " "] [join [lmap {master count} $counts { string cat $count " " $master }] ", "] [sram_middle] $target \
    [sram_spread] $wires]
}

proc swap_stage_master { inst master_name } {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master_name]
  $inst setDoNotTouch $kept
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

# Put a stage in front of a pin, or take it out again. The stage is named
# after the branch and joins the placement group of the cell that it feeds,
# because the legalizer keeps other cells out of an NCO slot.
proc add_stage { iterm branch } {
  set block [ord::get_db_block]
  set index 1
  while { [$block findInst "core_clk_${branch}_stage_$index"] != "NULL" } {
    incr index
  }
  set name "core_clk_${branch}_stage_$index"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_stage_cell] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  reconnect $iterm $net
  [$inst findITerm X] connect $net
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

proc remove_stage { iterm inst } {
  set net [$iterm getNet]
  reconnect $iterm [[$inst findITerm A] getNet]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Give the stage in front of a pin, if the balance put it there
proc stage_in_front { iterm branch } {
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver == "NULL" || ![string match "core_clk_${branch}_stage_*" [[$driver getInst] getName]] } {
    return "NULL"
  }
  return [$driver getInst]
}

# Bring a branch to its target by whole stages, on estimated wires. By the
# nearest rule a stage is added while it brings the arrival nearer the
# target, and one that the balance added before is taken out while that
# does. The routed layout uses the early rule, since the trim by size that
# follows can slow a branch but hardly speed it up: the branch is left at
# its target or early by what the trim can take up. Where the trim cannot
# reach that far, a stage that makes the branch late is kept only if it
# lands nearer. The first routed round gives the branch's own cells their
# full size before it counts the stages.
proc pad_branch { name kind iterm sinks target { rule nearest } { restore 0 } } {
  set before [branch_arrival $kind $sinks]
  set now $before
  set added 0
  if { $rule == "early" } {
    if { $restore } {
      restore_branch $name $iterm
      estimate_parasitics -placement
      set now [branch_arrival $kind $sinks]
    }

    # Take stages out while the branch is late
    while { $now > $target + $::clock_trim_tolerance } {
      set inst [stage_in_front $iterm $name]
      if { $inst == "NULL" } {
        break
      }
      remove_stage $iterm $inst
      estimate_parasitics -placement
      set trial [branch_arrival $kind $sinks]
      set early [expr { $target - $trial }]
      if { $early - [trim_reach $name $kind $iterm $sinks $early] > $now - $target } {
        add_stage $iterm $name
        estimate_parasitics -placement
        break
      }
      set now $trial
      incr added -1
    }

    # Add stages while the branch stays early, and one more where the trim
    # cannot take up the early residual and the late one is smaller
    for { set step 0 } { $step < $::clock_stage_steps && $now < $target - $::clock_trim_tolerance } { incr step } {
      set inst [add_stage $iterm $name]
      estimate_parasitics -placement
      set trial [branch_arrival $kind $sinks]
      if { $trial <= $target + $::clock_trim_tolerance } {
        set now $trial
        incr added
        continue
      }
      remove_stage $iterm $inst
      estimate_parasitics -placement
      set early [expr { $target - $now }]
      if { $trial - $target < $early - [trim_reach $name $kind $iterm $sinks $early] } {
        add_stage $iterm $name
        estimate_parasitics -placement
        set now $trial
        incr added
      }
      break
    }
    puts [format "Clock balance: %-12s %.3f ns, %+d stages to %.3f ns (target %.3f, early rule)" \
      $name $before $added $now $target]
    return
  }
  for { set step 0 } { $step < $::clock_stage_steps } { incr step } {
    if { $now < $target } {
      set inst [add_stage $iterm $name]
      estimate_parasitics -placement
      set trial [branch_arrival $kind $sinks]
      if { abs($target - $trial) < abs($target - $now) } {
        set now $trial
        incr added
        continue
      }
      remove_stage $iterm $inst
    } else {
      set inst [stage_in_front $iterm $name]
      if { $inst != "NULL" } {
        remove_stage $iterm $inst
        estimate_parasitics -placement
        set trial [branch_arrival $kind $sinks]
        if { abs($target - $trial) < abs($target - $now) } {
          set now $trial
          incr added -1
          continue
        }
        add_stage $iterm $name
      }
    }
    break
  }
  estimate_parasitics -placement
  set trimmed ""
  set cell [trim_cell $iterm]
  if { $kind != "sram" && $cell != "NULL" } {
    trim_sizes [trim_choices [list $cell] $::clock_trim_sizes] $target [list branch_arrival $kind $sinks] estimated "" 0.0
    set trimmed ", [$cell getName] [[$cell getMaster] getName]"
  }
  puts [format "Clock balance: %-12s %.3f ns, %+d stages to %.3f ns (target %.3f)%s" \
    $name $before $added [branch_arrival $kind $sinks] $target $trimmed]
}

# Find the cell whose size trims a branch: the designed cell that the pin
# belongs to, or a designed stage that drives the pin alone
proc trim_cell { iterm } {
  set inst [$iterm getInst]
  if { [string match core_clk_* [$inst getName]] } {
    return $inst
  }
  set driver [[$iterm getNet] getFirstOutput]
  if { $driver != "NULL" && [string match core_clk_* [[$driver getInst] getName]]
    && [llength [[$iterm getNet] getITerms]] == 2 } {
    return [$driver getInst]
  }
  return "NULL"
}

# Trim each inferred gate's registers to the middle of the free flops of its
# tap by the size of the gate's leaf buffer. A gate's registers hang on its
# leaf buffer alone, so every buffer is tried at every size at once.
set ::clock_leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The weakest leaf reaches the clock-pin slew limit of 150 ps at the typical
# corner near 35 fF, so it is kept to leaf nets under four fifths of that
set ::clock_weak_leaf sg13g2_buf_1
set ::clock_weak_leaf_load 0.028

proc arrival_middle { iterms } {
  set values [lmap iterm $iterms { get_property [sta_pin $iterm] arrival_max_rise }]
  return [expr { ([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2 }]
}

proc gate_groups_by_tap { } {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp {^core_clk_tap_[a-z_0-9]+$} [$inst getName]] || [string match *_stage_* [$inst getName]] } {
      continue
    }
    set free {}
    set leaves {}
    foreach iterm [clock_sinks [output_net $inst] 0] {
      set master [[[$iterm getInst] getMaster] getName]
      if { ![string match sg13g2_slgcp_* $master] } {
        lappend free $iterm
        continue
      }
      foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
        if { [$load getIoType] == "INPUT" && [string match core_clk_gate_leaf_* [[$load getInst] getName]] } {
          lappend leaves [$load getInst]
        }
      }
    }
    if { [llength $leaves] > 0 && [llength $free] > 0 } {
      lappend groups [list [$inst getName] $free $leaves]
    }
  }
  return $groups
}

# Give the net above a gate's clock net, through the tree builder's buffers
# and pairs of its inverters, where it has room for one more load
proc net_above { iterm } {
  set net [$iterm getNet]
  set inversions 0
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || [string match core_clk_* [[$driver getInst] getName]]
      || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind] } {
      return "NULL"
    }
    if { $kind == "inv" } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $inversions % 2 == 0 } {
      set loads [llength [lmap load [$net getITerms] { expr { [$load getIoType] == "INPUT" ? $load : [continue] } }]]
      return [expr { $loads < 8 ? $net : "NULL" }]
    }
  }
}

# Trim the groups by leaf size, and move the clock pin of a gate whose group
# stays late at the strongest leaf one level up the tree, which takes 0.08
# to 0.2 ns off, for the sizes to trim again
set ::clock_gate_tolerance 0.03

proc trim_gated_groups { wires } {
  set groups [gate_groups_by_tap]
  if { [llength $groups] == 0 } {
    return
  }
  for { set round 1 } { $round <= 3 } { incr round } {
    retime $wires
    set middles [dict create]
    foreach group $groups {
      lassign $group tap free leaves
      dict set middles $tap [arrival_middle $free]
    }
    set trials [dict create]
    foreach master $::clock_leaf_sizes {
      foreach group $groups {
        foreach leaf [lindex $group 2] {
          swap_stage_master $leaf $master
        }
      }
      retime $wires
      foreach group $groups {
        lassign $group tap free leaves
        foreach leaf $leaves {
          dict lappend trials [$leaf getName] \
            [list $master [expr { [arrival_middle [clock_sinks [output_net $leaf]]] - [dict get $middles $tap] }]]
        }
      }
    }
    set worst 0.0
    set sizes [dict create]
    set late {}
    foreach group $groups {
      foreach leaf [lindex $group 2] {
        set load [get_property [get_nets [[output_net $leaf] getName]] capacitance]
        set best [lindex [lsort -real -index 2 [lmap trial [dict get $trials [$leaf getName]] {
          if { [lindex $trial 0] == $::clock_weak_leaf && $load > $::clock_weak_leaf_load } {
            continue
          }
          list {*}$trial [expr { abs([lindex $trial 1]) }] }]] 0]
        lassign $best master offset error
        swap_stage_master $leaf $master
        dict incr sizes $master
        set worst [expr { max($worst, $error) }]
        if { $offset > $::clock_gate_tolerance } {
          lappend late [list $leaf $tap $error]
        }
      }
    }
    puts [format "Clock balance: gated groups, round %d on %s wires, leaf sizes %s, worst offset %.3f ns, %d late" \
      $round $wires [join [lmap {master count} $sizes { string cat [string range $master 7 end] " " $count }] ", "] $worst \
      [llength $late]]
    if { [llength $late] == 0 || $round == 3 } {
      break
    }
    set moved 0
    foreach item $late {
      lassign $item leaf tap error
      set gate_pin [[[[[$leaf findITerm A] getNet] getFirstOutput] getInst] findITerm CLK]
      set net [net_above $gate_pin]
      if { $net == "NULL" } {
        continue
      }
      set old_net [$gate_pin getNet]
      set old_master [[$leaf getMaster] getName]
      reconnect $gate_pin $net
      set best ""
      set load [get_property [get_nets [[output_net $leaf] getName]] capacitance]
      foreach master $::clock_leaf_sizes {
        if { $master == $::clock_weak_leaf && $load > $::clock_weak_leaf_load } {
          continue
        }
        swap_stage_master $leaf $master
        retime $wires
        set trial [expr { abs([arrival_middle [clock_sinks [output_net $leaf]]] - [dict get $middles $tap]) }]
        if { $trial < $error && ($best == "" || $trial < [lindex $best 1]) } {
          set best [list $master $trial]
        }
      }
      if { $best == "" } {
        reconnect $gate_pin $old_net
        swap_stage_master $leaf $old_master
      } else {
        swap_stage_master $leaf [lindex $best 0]
        incr moved
      }
    }
    puts "Clock balance: $moved of [llength $late] late gates moved one level up the tree"
    if { $moved == 0 } {
      break
    }
  }
  retime $wires
  foreach group $groups {
    lassign $group tap free leaves
    set middle [arrival_middle $free]
    set offsets [lmap leaf $leaves { expr { [arrival_middle [clock_sinks [output_net $leaf]]] - $middle } }]
    puts [format "Clock balance: %-28s %3d gated groups, offsets %+.3f to %+.3f ns" $tap [llength $leaves] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# Sizes of the tap and its chain when they trim a flop branch on the routed
# layout
set ::clock_branch_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The balance stages stand together at the pin that they feed and drive
# almost no wire. In front of an NCO gate the sizes buf_4 to buf_16 of the
# last stage span only 0.033 ns at the slow corner, so the stages also take
# buf_2 and buf_1, which slow a stage that drives the next one by 0.05 and
# 0.11 ns with a slew of 0.13 ns at most.
set ::clock_balance_stage_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Give the cells that trim a branch alone, with their sizes: the tap, and the
# chain in front of its pin up to the first net that also feeds another
# branch. A tap's chain also feeds its band's NCO gates, and a resize there
# moved all of them with the tap.
proc branch_trim_choices { name iterm } {
  set choices {}
  set inst [$iterm getInst]
  if { [string match core_clk_* [$inst getName]] } {
    lappend choices $inst $::clock_branch_sizes
  }
  set net [$iterm getNet]
  while { 1 } {
    set loads [llength [lmap load [$net getITerms] { expr { [$load getIoType] == "INPUT" ? $load : [continue] } }]]
    set driver [$net getFirstOutput]
    if { $loads != 1 || $driver == "NULL" || ![string match core_clk_* [[$driver getInst] getName]] } {
      break
    }
    set inst [$driver getInst]
    if { [string match "core_clk_${name}_stage_*" [$inst getName]] } {
      lappend choices $inst $::clock_balance_stage_sizes
    } else {
      lappend choices $inst $::clock_branch_sizes
    }
    set net [[$inst findITerm A] getNet]
  }
  return $choices
}

# Give the NCO gate groups: each buffer that feeds a group of gates, with
# the branches behind it whose own cells end at its net
proc gate_group_branches { branches } {
  set groups [dict create]
  foreach branch $branches {
    lassign $branch name kind iterm sinks
    if { $kind != "flops" || ![string match sg13g2_slgcp_* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    set net [$iterm getNet]
    foreach { inst sizes } [branch_trim_choices $name $iterm] {
      set net [[$inst findITerm A] getNet]
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && [string match core_clk_gates_* [[$driver getInst] getName]] } {
      dict lappend groups [[$driver getInst] getName] $branch
    }
  }
  return $groups
}

proc latest_branch { branches } {
  return [tcl::mathfunc::max {*}[lmap branch $branches { branch_arrival [lindex $branch 1] [lindex $branch 3] }]]
}

# Give a branch's own cells their full size again
proc restore_branch { name iterm } {
  foreach { inst sizes } [branch_trim_choices $name $iterm] {
    swap_stage_master $inst $::clock_stage_cell
  }
}

# Give how far the sizes of a branch's own cells can slow it, cell by cell,
# until that reaches the need
proc trim_reach { name kind iterm sinks need } {
  set base [branch_arrival $kind $sinks]
  set reach 0.0
  foreach { inst sizes } [branch_trim_choices $name $iterm] {
    set original [[$inst getMaster] getName]
    set most 0.0
    foreach master $sizes {
      if { $master == $original } {
        continue
      }
      swap_stage_master $inst $master
      estimate_parasitics -placement
      set most [expr { max($most, [branch_arrival $kind $sinks] - $base) }]
    }
    swap_stage_master $inst $original
    set reach [expr { $reach + $most }]
    if { $reach >= $need } {
      break
    }
  }
  estimate_parasitics -placement
  return $reach
}

proc trim_choices { cells sizes } {
  set choices {}
  foreach inst $cells {
    lappend choices $inst $sizes
  }
  return $choices
}

# Trim by cell size, one change at a time: each step takes the change that
# brings the measure nearest its target, while it gains more than the given
# margin. The choices pair each cell with its sizes, and the measure is a
# command that gives the arrival. On the routed layout the trials are timed
# on the extracted wires, which a change of size leaves in place.
proc trim_sizes { choices target measure wires { name "" } { gain 0.002 } } {
  set before [{*}$measure]
  set swaps 0
  for { set step 0 } { $step < 8 } { incr step } {
    set now [expr { abs([{*}$measure] - $target) }]
    set best ""
    foreach { inst sizes } $choices {
      set original [[$inst getMaster] getName]
      foreach master $sizes {
        if { $master == $original } {
          continue
        }
        swap_stage_master $inst $master
        retime $wires
        set error [expr { abs([{*}$measure] - $target) }]
        if { $error < $now - $gain && ($best == "" || $error < $best_error) } {
          set best [list $inst $master]
          set best_error $error
        }
      }
      swap_stage_master $inst $original
      retime $wires
    }
    if { $best == "" } {
      break
    }
    swap_stage_master {*}$best
    retime $wires
    incr swaps
  }
  if { $name != "" } {
    puts [format "Clock balance: %-12s %.3f ns, %d cells resized to %.3f ns (target %.3f)" $name $before $swaps \
      [{*}$measure] $target]
  }
  return $swaps
}

# Repair hold on the capture side of paths with setup slack to spare, keeping
# 1 ns of setup slack or the caller's margin where that is larger. Each hold
# cell is listed with the path it mends, and paths left under the margin with
# both slacks. A failing one is to be mended at the clock arrivals that cause
# it, so the flow stops on it.
set ::hold_setup_slack 1.0
proc repair_hold { hold_margin setup_margin report_file } {
  set setup_kept [expr { max($setup_margin, $::hold_setup_slack) }]

  # Note the cells and the endpoints under the margin before the repair
  set known [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set known [$inst getName] 1
  }
  set slack_before [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000000 -endpoint_path_count 1] {
    dict set slack_before [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }

  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_kept -verbose

  # List each hold cell with the path through it
  set report [open $report_file a]
  puts $report "Hold cells added on paths with $setup_kept ns of setup slack"
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [dict exists $known [$inst getName]] } {
      continue
    }
    incr added
    set line [format "%-12s %-22s" [$inst getName] [[$inst getMaster] getName]]
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input [sta_pin $iterm]
        break
      }
    }
    set hold_paths {}
    if { $input != "" } {
      set hold_paths [find_timing_paths -path_delay min -through $input -group_path_count 1]
    }
    if { [llength $hold_paths] == 0 } {
      puts $report "$line no timed path"
      continue
    }
    set hold_path [lindex $hold_paths 0]
    set end [get_full_name [get_property $hold_path endpoint]]
    set before [expr { [dict exists $slack_before $end] ? [format %.3f [dict get $slack_before $end]]
      : [format ">=%.3f" $hold_margin] }]
    puts $report [format "%s %-50s %-60s hold %s to %.3f" $line [get_full_name [get_property $hold_path startpoint]] $end \
      $before [get_property $hold_path slack]]
  }

  # List the misses left
  puts $report "Hold misses left after repair on paths with $setup_kept ns of setup slack"
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set setup_paths [find_timing_paths -path_delay max -from $start -to $end -group_path_count 1]
    set setup_slack [expr { [llength $setup_paths] ? [format %.3f [get_property [lindex $setup_paths 0] slack]] : "none" }]
    set kind [expr { [llength [get_ports -quiet [get_full_name $start]]] ? "port" : "register" }]
    puts $report [format "%-8s %-50s %-60s hold %.3f setup %s" $kind [get_full_name $start] [get_full_name $end] \
      [get_property $path slack] $setup_slack]
  }
  close $report
  set failing [llength [lmap path $paths { expr { [get_property $path slack] < 0.0 ? $path : [continue] } }]]
  puts "Hold: $added cells added, misses left under the margin of $hold_margin ns: [llength $paths], $failing of them failing"
  if { $failing > 0 } {
    utl::error FLW 361 "Hold misses left after repair with $setup_kept ns of setup slack kept: $failing failing.\
      Mend them at the clock arrivals that cause them (list in $report_file)."
  }
}

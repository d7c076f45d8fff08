# Clock balance and timing repair after the tree

source [file join [file dirname [info script]] clock_balance.tcl]

# Split a tree net that drives more loads than the Liberty fanout limit
# The tree builder keeps the limit at its leaves only, and a tap with few
# sinks can come out with a dozen leaf buffers on its own net. Those loads
# are shared out by place among new buffers of the driver's strength. The
# new buffers are placed by clock_tree.tcl's mean, which the tree stage
# sources in this session before this hook: its procs carry over, its
# variables do not.
set block [ord::get_db_block]
set wide_nets 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^(clkbuf_|core_clk_)} [[$driver getInst] getName]]
    || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> kind strength] } {
    continue
  }
  set located {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lassign [$iterm getAvgXY] found x y
      lappend located [list $iterm $x $y]
    }
  }
  if { [llength $located] <= 8 } {
    continue
  }
  set xs [lmap item $located { lindex $item 1 }]
  set ys [lmap item $located { lindex $item 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $located]
  set count [expr { ([llength $sorted] + 7) / 8 }]
  set size [expr { ([llength $sorted] + $count - 1) / $count }]
  set index 0
  for { set first 0 } { $first < [llength $sorted] } { incr first $size } {
    set part [lrange $sorted $first [expr { $first + $size - 1 }]]
    set name "[[$driver getInst] getName]_split_$index"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$strength] $name]
    set part_net [odb::dbNet_create $block "${name}_net"]
    $part_net setSigType CLOCK
    foreach item $part {
      reconnect [lindex $item 0] $part_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $part_net
    $inst setLocation [expr { round([mean [lmap item $part { lindex $item 1 }]]) }] \
      [expr { round([mean [lmap item $part { lindex $item 2 }]]) }]
    $inst setPlacementStatus PLACED
    incr index
  }
  puts "Clock tree: [$net getName] drove [llength $located] loads, now $index buffers"
  incr wide_nets
}
puts "Clock tree: $wide_nets nets over the fanout limit split"
if { $wide_nets > 0 } {
  detailed_placement
}

# Balance the branches on estimated wires, the flop branches toward the
# latest of them first, since the clock muxes and the SRAM branch follow
# the flops
estimate_parasitics -placement
trim_gated_groups estimated
set branches [clock_branches]
balance_branches $branches latest

# Keep the trunk and its stages as built
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match core_clk_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement

# Delay the window write bus on its trunks
# The eight window SRAMs share one write bus, and the repair would pad each
# SRAM pin on its own. A delay cell is put after each bus driver instead,
# ahead of the fan-out, until the worst SRAM pin behind it meets the hold
# margin. Only the loads that lead to the SRAMs move behind the delay cell.
proc write_bus_trunks { } {
  set trunks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_64x64_c2_bm_bist"
      || ![string match *g_window* [$inst getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm getIoType] != "INPUT" || $net == "NULL" || [$net isSpecial]
        || ![regexp {^A_(DIN|BM|ADDR|WEN)} [[$iterm getMTerm] getName]] } {
        continue
      }
      set load $iterm
      for { set depth 0 } { $depth < 20 } { incr depth } {
        set driver ""
        foreach candidate [$net getITerms] {
          if { [$candidate getIoType] == "OUTPUT" } {
            set driver $candidate
          }
        }
        if { $driver == "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
          break
        }
        set load [[$driver getInst] findITerm A]
        set net [$load getNet]
      }
      if { $driver == "" } {
        continue
      }
      set key [$net getName]
      if { ![dict exists $trunks $key] } {
        dict set trunks $key [dict create net $net sram_pins {} loads {}]
      }
      set sram_pins [dict get $trunks $key sram_pins]
      lappend sram_pins $iterm
      dict set trunks $key sram_pins $sram_pins
      set loads [dict get $trunks $key loads]
      if { [lsearch -exact $loads $load] < 0 } {
        lappend loads $load
        dict set trunks $key loads $loads
      }
    }
  }
  return $trunks
}

set write_bus_cells 0
for { set pass 0 } { $pass < 6 } { incr pass } {
  set padded 0
  set shared 0
  set least ""
  dict for {name trunk} [write_bus_trunks] {
    set sram_pins [dict get $trunk sram_pins]
    if { [llength $sram_pins] < 2 } {
      continue
    }
    set worst ""
    set endpoints [lmap iterm $sram_pins { sta_pin $iterm }]
    foreach path [find_timing_paths -path_delay min -to $endpoints -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    incr shared
    if { $worst != "" && ($least == "" || $worst < $least) } {
      set least $worst
    }
    if { $worst == "" || $worst >= $::env(HOLD_SLACK_MARGIN) } {
      continue
    }
    set load_pins [lmap load [dict get $trunk loads] { sta_pin $load }]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load_pins \
      -buffer_name write_bus_hold -net_name write_bus_hold
    incr padded
  }
  puts "Write bus pass $pass: $shared shared trunks, worst hold slack $least, $padded trunks padded"
  incr write_bus_cells $padded
  if { $padded == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "Write bus: $write_bus_cells delay cells on the trunks"

# Repair setup, then balance the branches again, since the repair sizes
# flops and so changes the leaves' loads
repair_timing_helper -setup
estimate_parasitics -placement
trim_gated_groups estimated
balance_branches $branches reachable
detailed_placement
estimate_parasitics -placement

# Repair hold by the project's policy
file delete -force $::env(REPORTS_DIR)/hold_cells.rpt
repair_hold $::env(HOLD_SLACK_MARGIN) 0.0 $::env(REPORTS_DIR)/hold_cells.rpt
detailed_placement

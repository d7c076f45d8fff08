# Clock balance and timing repair after the tree

source [file join [file dirname [info script]] clock_balance.tcl]

# Balance the branches on estimated wires, the flop branches toward the
# latest of them first, since the clock muxes and the SRAM branch follow
# the flops
estimate_parasitics -placement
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
balance_branches $branches reachable
detailed_placement
estimate_parasitics -placement

# Repair hold by the project's policy
file delete -force $::env(REPORTS_DIR)/hold_cells.rpt
repair_hold $::env(HOLD_SLACK_MARGIN) 0.0 $::env(REPORTS_DIR)/hold_cells.rpt
detailed_placement

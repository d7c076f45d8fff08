# Pad list

source [file join [file dirname [info script]] session.tcl]
set supply_nets {
  sg13g2_IOPadVdd {VDD "core supply"}
  sg13g2_IOPadVss {VSS "core ground"}
  sg13g2_IOPadIOVdd {IOVDD "pad supply"}
  sg13g2_IOPadIOVss {IOVSS "pad ground"}
}

# Ports with their side, pad cell and function
set ports {}
lappend ports arr_clk {W "arrival clock, 100 MHz, forwarded with the data"}
lappend ports arr_valid {W "beat valid, scan in of chain 16 in test mode"}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend ports "arr_data\[$bit\]" [list W "descriptor beat bit $bit, scan in of chain $bit in test mode"]
}
for { set bit 0 } { $bit < 32 } { incr bit } {
  set function "playout clock of flow $bit"
  if { $bit <= 16 } {
    append function ", scan out of chain $bit in test mode"
  }
  lappend ports "play_clk\[$bit\]" [list [expr { $bit < 16 ? "E" : "N" }] $function]
}
lappend ports core_clk {S "core clock, 133.33 MHz, and scan clock"}
lappend ports core_rst_n {S "reset, asynchronous, active low"}
lappend ports ring_clk {S "register ring clock, 25 MHz"}
lappend ports ring_in {S "register ring data in"}
lappend ports ring_out {S "register ring data out"}
lappend ports test_mode {S "test mode, 0 in operation"}
lappend ports scan_en {S "scan shift enable, 0 in operation"}
lappend ports irq {S "interrupt, active high level"}

# Read the pad plan: side, site, instance, cell, port and the delay cells in front of an output
set plan [dict create]
set channel [open [require_env PAD_PLAN]]
foreach line [split [read $channel] "\n"] {
  if { [string match "#*" $line] || [string trim $line] == "" || [string match "side\t*" $line] } {
    continue
  }
  lassign [split $line "\t"] side site instance cell port stagger
  dict set plan $instance [list $side $site $cell $port $stagger]
}
close $channel

# Name the stagger's delay cells between an output pad's c2p pin and the logic that drives it. Buffers
# and hold cells that repair added on the way are passed over.
proc pad_stagger { inst } {
  set cells {}
  set iterm [$inst findITerm c2p]
  while { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    set driver ""
    foreach net_iterm [[$iterm getNet] getITerms] {
      if { [$net_iterm getIoType] == "OUTPUT" } {
        set driver [$net_iterm getInst]
      }
    }
    if { $driver == "" || ![regexp {^sg13g2_(dlygate|buf)} [[$driver getMaster] getName]] } {
      break
    }
    if { [string match u_stagger_* [$driver getName]] } {
      set cells [linsert $cells 0 [[$driver getMaster] getName]]
    }
    set iterm [$driver findITerm A]
  }
  return [expr { [llength $cells] ? [join $cells +] : "-" }]
}

# Read the layout
set output [file normalize [require_env PAD_LIST]]
set layout_file [layout_file]
puts "Pad list: reading $layout_file"
read_layout $layout_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the port of each signal pad
puts "Pad list: finding the pads"
set pad_port [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      dict lappend pad_port [[$iterm getInst] getName] [$bterm getName]
    }
  }
}

# List every pad cell
set rows {}
set signal_pads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set side [side_of $inst]
  if { [dict exists $supply_nets $master] } {
    lassign [dict get $supply_nets $master] net function
  } elseif { [dict exists $pad_port $name] } {
    set net [join [dict get $pad_port $name] ", "]
    if { [llength [dict get $pad_port $name]] == 1 && [dict exists $ports $net] } {
      set function [lindex [dict get $ports $net] 1]
    } else {
      set function "not in the pad plan"
    }
    lappend signal_pads [list $inst $side $x]
  } else {
    set net "none"
    set function "not connected to a port"
  }
  set along [expr { $side in {W E} ? $y : $x }]
  set stagger [pad_stagger $inst]
  lappend rows [list $side $along $name [format "%.2f" $x] [format "%.2f" $y] [$inst getOrient] $master $net $stagger $function]
}
puts "Pad list: [llength $rows] pad cells"

# Number the sites from a full side, whose 20 pads span the site pitch 19 times, and check every pad's
# side, site, cell and delay cells against the plan
set full_side {}
foreach side {W N E S} {
  set positions [lsort -real [lmap row $rows { expr { [lindex $row 0] == $side ? [lindex $row 1] : [continue] } }]]
  if { [llength $positions] == 20 } {
    set full_side $positions
    break
  }
}
if { $full_side == {} } {
  check 0 "a side holds 20 pads, from which the sites are numbered"
  set first 0.0
  set pitch 1.0
} else {
  set first [lindex $full_side 0]
  set pitch [expr { ([lindex $full_side end] - $first) / 19.0 }]
}
foreach row $rows {
  lassign $row side along name x y orient master net stagger
  set site [expr { round(($along - $first) / $pitch) }]
  if { ![dict exists $plan $name] } {
    check 0 "pad $name is in the pad plan"
    continue
  }
  lassign [dict get $plan $name] plan_side plan_site plan_cell plan_port plan_stagger
  check [expr { $side == $plan_side && $site == $plan_site && $master == $plan_cell && $stagger == $plan_stagger }] \
    "pad $name: $master at site $site of side $side, delay cells $stagger\
    (plan: $plan_cell at site $plan_site of side $plan_side, delay cells $plan_stagger)"
}
dict for {instance planned} $plan {
  if { [$block findInst $instance] == "NULL" } {
    check 0 "pad $instance of the pad plan is in the layout"
  }
}

# Check every port against the plan
puts "Pad list: checking the ports"
set found [dict create]
foreach { port spec } $ports {
  lassign $spec side function
  dict set found $port 1
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    check 0 "port $port exists"
    continue
  }
  set pads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      lappend pads [$iterm getInst]
    }
  }
  if { [llength $pads] != 1 } {
    check 0 "port $port has one pad ([llength $pads] found)"
    continue
  }
  set pad [lindex $pads 0]
  set actual [side_of $pad]
  set master [[$pad getMaster] getName]
  check [expr { $actual == $side }] "port $port: [$pad getName], $master on side $actual (specification: side $side)"
}
foreach bterm [$block getBTerms] {
  if { ![dict exists $found [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    check 0 "port [$bterm getName] is in the pad plan"
  }
}

# Check that the core clock is the south side's westmost signal pad
set south {}
foreach pad $signal_pads {
  if { [lindex $pad 1] == "S" } {
    lappend south $pad
  }
}
if { [llength $south] == 0 } {
  check 0 "the south side has signal pads"
} else {
  set westmost [lindex [lsort -real -index 2 $south] 0 0]
  set westmost_port [join [dict get $pad_port [$westmost getName]] ", "]
  check [expr { $westmost_port == "core_clk" }] "westmost south signal pad is $westmost_port (plan: core_clk)"
}

# Write the list, clockwise from the south-west corner
set order {W 0 N 1 E 2 S 3}
set sorted {}
foreach row $rows {
  lassign $row side along
  set key [expr { $side in {W N} ? $along : -$along }]
  lappend sorted [list [dict get $order $side] $key $row]
}
set sorted [lsort -real -index 1 $sorted]
set sorted [lsort -integer -index 0 $sorted]
set table {}
foreach item $sorted {
  set row [lindex $item 2]
  lappend table [list [lindex $row 0] {*}[lrange $row 2 end]]
}

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "Pad list"
puts $channel "========"
puts $channel ""
puts $channel "Pad cells of [file tail $layout_file], clockwise from the south-west corner. Positions are the\
centres of the pad cells in um, with the origin at the die's lower left corner. Stagger names the\
delay cells between an output pad and the logic that drives it, in order from the logic."
puts $channel ""
set header {Side Instance "x (um)" "y (um)" Orientation Cell "Port or net" Stagger Function}
rst_table $channel $header $table
close $channel

set report [file rootname $output].check.txt
set channel [open $report w]
puts $channel "Pad list checks on $layout_file"
foreach item $checks {
  puts $channel [join $item ": "]
}
puts $channel "$failures failed"
close $channel

# Print the result
puts ""
foreach side {W N E S} {
  set count 0
  set signals 0
  foreach row $rows {
    if { [lindex $row 0] == $side } {
      incr count
      if { ![dict exists $supply_nets [lindex $row 6]] } {
        incr signals
      }
    }
  }
  puts [format "Side %s: %2d pads, %2d signal and %2d supply" $side $count $signals [expr { $count - $signals }]]
}
puts "Pad list written to $output, checks to $report"
if { $failures > 0 } {
  puts "pad_list: $failures failed"
  exit 1
}
puts "pad_list: all passed"

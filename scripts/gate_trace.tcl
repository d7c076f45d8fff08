# Trace of the gated clock tree

source [file join [file dirname [info script]] session.tcl]

set corner [require_env TRACE_CORNER]
set out_dir [file normalize [require_env TRACE_DIR]]
set sdc_file [file normalize [require_env LAYOUT_SDC]]
set layout_file [layout_file]
file mkdir $out_dir

# Read the corner, estimating missing wires as the clock balance does
set wires [open_corner $corner $layout_file [list $sdc_file] -label "Gate trace" -estimate flow]

proc driver_of { iterm } {
  if { $iterm == "NULL" } {
    return "NULL"
  }
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  return [expr { $driver == "NULL" ? "NULL" : [$driver getInst] }]
}

proc input_of { inst } {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Walk each core register's clock back to its tap, noting an inferred gate
# and the count of tree stages between
set block [ord::get_db_block]
set registers [get_cells -of_objects [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] \
  -filter "is_clock == 1"]]
set flops {}
foreach cell $registers {
  set inst [$block findInst [get_full_name $cell]]
  if { $inst == "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin == "NULL" } {
    continue
  }
  set gate ""
  set kind free
  set leaf [driver_of $clock_pin]
  set stages 0
  set at $leaf
  set tap ""
  while { $at != "NULL" } {
    set name [$at getName]
    if { [regexp {^core_clk_(tap|gates)_} $name] && ![string match *_stage_* $name] } {
      set tap $name
      break
    }
    set master [[$at getMaster] getName]
    if { [string match sg13g2_mux2_* $master] } {
      set kind other
      break
    }
    if { [string match sg13g2_slgcp_* $master] } {
      if { [string match *u_freq_gate* $name] } {
        set kind nco
      } elseif { $gate == "" } {
        set gate $at
        set kind gated
      }
    } else {
      incr stages
    }
    set at [driver_of [input_of $at]]
  }
  if { $kind == "other" } {
    continue
  }
  if { $tap == "" } {
    fail_now "[$inst getName] reaches no clock tap"
  }
  lappend flops [list $inst $kind $gate $leaf $tap $stages [pin_arrival [iterm_pin $clock_pin]]]
}
puts "Gate trace: [llength $flops] core registers"

# Free flops by tap and by leaf
set free_all {}
foreach flop $flops {
  lassign $flop inst kind gate leaf tap stages time
  if { $kind != "gated" } {
    lappend free_all $time
    lappend tap_free($tap) $time
    lappend leaf_times([$leaf getName]) $time
    set leaf_tap([$leaf getName]) $tap
    set leaf_stages([$leaf getName]) $stages
  } else {
    lappend gate_times([$gate getName]) $time
    lappend gate_flops([$gate getName]) $inst
    set gate_tap([$gate getName]) $tap
  }
}
proc span_of { values } {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [span_of $free_all] free_min free_max
set free_middle [expr { ($free_min + $free_max) / 2 }]

# Write the leaves of the free flops
set channel [open $out_dir/leaves.$corner.tsv w]
puts $channel "# Free core flops by leaf, $corner, wires from $wires, [file tail $layout_file]"
puts $channel "leaf\tcell\ttap\tstages\tflops\tleaf input (ns)\tearliest (ns)\tlatest (ns)\tspread (ns)"
foreach name [lsort [array names leaf_times]] {
  set leaf [$block findInst $name]
  lassign [span_of $leaf_times($name)] low high
  set input [input_of $leaf]
  puts $channel [format "%s\t%s\t%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $name [[$leaf getMaster] getName] $leaf_tap($name) \
    $leaf_stages($name) [llength $leaf_times($name)] [expr { $input == "NULL" ? 0 : [pin_arrival [iterm_pin $input]] }] \
    $low $high [expr { $high - $low }]]
}
close $channel

# Write each inferred gate: its clock pin, its own arc at its load, the wire
# into its registers, and the group's offset from its tap's free flops
set channel [open $out_dir/gates.$corner.tsv w]
puts $channel "# Inferred clock gates, $corner, wires from $wires, [file tail $layout_file]"
puts $channel "gate\ttap\tcount\tload (fF)\tspan (um)\tclock pin (ns)\tarc (ns)\tleaf and wire (ns)\tearliest (ns)\tlatest (ns)\toffset to tap (ns)\toffset to all (ns)\tlead (ns)\tenable slack (ns)\tregisters"
set offsets {}
set gated_all {}
set slacks {}
set leads {}
foreach name [lsort [array names gate_times]] {
  set gate [$block findInst $name]
  set clock [pin_arrival [iterm_pin [$gate findITerm CLK]]]
  set output [pin_arrival [iterm_pin [$gate findITerm GCLK]]]
  set load [expr { 1000.0 * [get_property [get_nets [[[$gate findITerm GCLK] getNet] getName]] capacitance] }]
  lassign [span_of $gate_times($name)] low high
  set xs {}
  set ys {}
  foreach inst [concat $gate_flops($name) [list $gate]] {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
    - [tcl::mathfunc::min {*}$ys] }]
  set tap $gate_tap($name)
  set tap_middle [expr { [info exists tap_free($tap)] ? [tcl::mathfunc::min {*}$tap_free($tap)]
    + ([tcl::mathfunc::max {*}$tap_free($tap)] - [tcl::mathfunc::min {*}$tap_free($tap)]) / 2 : $free_middle }]
  set middle [expr { ($low + $high) / 2 }]
  lappend offsets [expr { $middle - $free_middle }]
  lappend gated_all {*}$gate_times($name)
  set slack [pin_slack [get_pins "$name/GATE"]]
  lappend slacks $slack
  lappend leads [expr { $middle - $clock }]
  puts $channel [format "%s\t%s\t%d\t%.1f\t%.0f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%.4f\t%s" $name $tap \
    [llength $gate_times($name)] $load $span $clock [expr { $output - $clock }] [expr { $high - $output }] $low $high \
    [expr { $middle - $tap_middle }] [expr { $middle - $free_middle }] [expr { $middle - $clock }] $slack \
    [join [lsort [lmap inst $gate_flops($name) { $inst getName }]] " "]]
}
close $channel

# Sum up
set channel [open $out_dir/summary.$corner.txt w]
proc say { channel line } {
  puts $channel $line
  puts "Gate trace: $line"
}
say $channel "corner $corner, wires from $wires, [file tail $layout_file]"
say $channel [format "free flops %d: %.4f to %.4f ns, spread %.4f ns" [llength $free_all] $free_min $free_max \
  [expr { $free_max - $free_min }]]
foreach tap [lsort [array names tap_free]] {
  lassign [span_of $tap_free($tap)] low high
  say $channel [format "  tap %-28s %5d free flops: %.4f to %.4f ns, spread %.4f ns" $tap [llength $tap_free($tap)] \
    $low $high [expr { $high - $low }]]
}
if { [llength $gated_all] > 0 } {
  lassign [span_of $gated_all] gated_min gated_max
  lassign [span_of $offsets] offset_min offset_max
  lassign [span_of [concat $free_all $gated_all]] all_min all_max
  say $channel [format "gated flops %d behind %d gates: %.4f to %.4f ns, group offsets %+.4f to %+.4f ns" \
    [llength $gated_all] [llength $offsets] $gated_min $gated_max $offset_min $offset_max]
  lassign [span_of $leads] lead_min lead_max
  say $channel [format "gate leads %.4f to %.4f ns, worst enable slack %.4f ns, %d enables under 0.45 ns" $lead_min \
    $lead_max [tcl::mathfunc::min {*}$slacks] [llength [lmap slack $slacks { if { $slack < 0.45 } { set slack } else continue }]]]
  say $channel [format "all core flops: %.4f to %.4f ns, spread %.4f ns" $all_min $all_max [expr { $all_max - $all_min }]]
} else {
  say $channel "no inferred clock gates"
}
close $channel
puts "Gate trace: written to $out_dir"

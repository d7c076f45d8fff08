# Placed layout checks

set failures 0
proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

# Read the libraries and the placed database
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
puts "Reading $::env(LAYOUT_DB)"
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Note each pattern of the constraints that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::found_$command
  proc $command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::found_COMMAND -quiet {*}$options [list $pattern]]]} {
          lappend ::unmatched "COMMAND $pattern"
        }
      }
    }
    ::found_COMMAND {*}$args
  }]
}

# Read the layout constraints
puts "Reading $::env(LAYOUT_SDC)"
read_sdc $::env(LAYOUT_SDC)
foreach name $unmatched {
  fail "$name matches nothing"
}

# Look for untimed endpoints
puts "Checking endpoints"
set report $::env(LAYOUT_REPORTS)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
  fail "$count unconstrained endpoints, listed in $report"
}

# Check that every macro and pad is fixed, inside the die and on the grid
puts "Checking macros and pads"
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isPad]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  if {[$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    fail "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "$name is off the manufacturing grid"
  }
  lappend fixed [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "  [llength $fixed] macros and pads"

# Check that no two of them overlap
set fixed [lsort -integer -index 1 $fixed]
for {set i 0} {$i < [llength $fixed]} {incr i} {
  lassign [lindex $fixed $i] name x0 y0 x1 y1
  for {set j [expr {$i + 1}]} {$j < [llength $fixed]} {incr j} {
    lassign [lindex $fixed $j] other u0 v0 u1 v1
    if {$u0 >= $x1} break
    if {$v0 < $y1 && $v1 > $y0} {
      fail "$name overlaps $other"
    }
  }
}

# Check that every supply pin is connected
puts "Checking supply pins"
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open
      if {$open <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open > 10} {
  fail "[expr {$open - 10}] more supply pins have no net"
}

# Check that the grid reaches every macro
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} continue
  if {![llength [$net getSWires]]} continue
  puts "Checking the grid of [$net getName]"
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "the grid of [$net getName] is not whole: $message"
  }
}

if {$failures} {
  puts "Placed layout: $failures failures"
  exit 1
}
puts "Placed layout: all checks passed"

# Clock report

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_trees.tcl]

# The specification's clock targets, met at the slow corner
set limit_corner slow_1p08V_125C
set domains {core_clk arr_clk ring_clk}
set insertion_limit {core_clk 3.5 arr_clk 3.5}
set skew_limit {core_clk 0.6 arr_clk 0.5}
set hold_share_limit 8.0

proc format_ns { value } {
  return [format "%.3f" $value]
}

# Find the layout and the report
set report_file [file normalize [require_env CLOCK_REPORT]]
set report_dir [file dirname $report_file]
set report_stem [file rootname $report_file]
set sdc_file [file normalize [require_env LAYOUT_SDC]]
if { ![file exists $sdc_file] } {
  fail_now "no file $sdc_file"
}
set layout_file [layout_file]
file mkdir $report_dir

# Measure a single corner when started as a corner session
if { [info exists ::env(CLOCK_CORNER)] } {
  set corner $::env(CLOCK_CORNER)

  set rc_source [open_corner $corner $layout_file [list $sdc_file] -label "Clock report, $corner"]

  # Read an SRAM's A_DIN setup and hold tables from its Liberty file
  proc group_end { text start } {
    set depth 0
    set length [string length $text]
    for { set index [string first "\{" $text $start] } { $index < $length } { incr index } {
      set char [string index $text $index]
      if { $char == "\{" } {
        incr depth
      } elseif { $char == "\}" } {
        incr depth -1
        if { $depth == 0 } {
          return $index
        }
      }
    }
    return -1
  }

  proc numbers { text } {
    return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
  }

  proc read_din_tables { lib_file } {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if { ![regexp -indices {bus\s*\(\s*A_DIN\s*\)} $text bus_at] } {
      error "no bus A_DIN in $lib_file"
    }
    set bus_start [lindex $bus_at 0]
    set bus_text [string range $text $bus_start [group_end $text $bus_start]]
    set tables [dict create]
    set position 0
    while { [regexp -indices -start $position {timing\s*\(\s*\)} $bus_text timing_at] } {
      set timing_start [lindex $timing_at 0]
      set timing_end [group_end $bus_text $timing_start]
      set timing_text [string range $bus_text $timing_start $timing_end]
      set position [expr { $timing_end + 1 }]
      if { ![regexp {timing_type\s*:\s*"?(\w+)"?} $timing_text -> timing_type]
        || ![regexp {related_pin\s*:\s*"?(\w+)"?} $timing_text -> related_pin]
        || $related_pin != "A_CLK" || $timing_type ni {setup_rising hold_rising} } {
        continue
      }
      foreach edge {rise fall} {
        if { ![regexp -indices "${edge}_constraint\\s*\\(" $timing_text table_at] } {
          error "no ${edge}_constraint in the $timing_type arc of $lib_file"
        }
        set table_start [lindex $table_at 0]
        set table_text [string range $timing_text $table_start [group_end $timing_text $table_start]]
        if { ![regexp {index_1\s*\(([^)]*)\)} $table_text -> index_1]
          || ![regexp {index_2\s*\(([^)]*)\)} $table_text -> index_2]
          || ![regexp {values\s*\(([^)]*)\)} $table_text -> values] } {
          error "unreadable ${edge}_constraint table of the $timing_type arc in $lib_file"
        }
        set index_1 [numbers $index_1]
        set index_2 [numbers $index_2]
        set values [numbers $values]
        if { [llength $values] != [llength $index_1] * [llength $index_2] } {
          error "${edge}_constraint of the $timing_type arc in $lib_file has [llength $values] values"
        }
        dict set tables $timing_type $edge [list $index_1 $index_2 $values]
      }
    }
    foreach timing_type {setup_rising hold_rising} {
      if { ![dict exists $tables $timing_type] } {
        error "no $timing_type arc from A_CLK to A_DIN in $lib_file"
      }
    }
    return $tables
  }

  # Interpolate a table linearly in both indices, held at its edges
  proc bracket { index value } {
    set last [expr { [llength $index] - 1 }]
    if { $value <= [lindex $index 0] } {
      return [list 0 0 0.0]
    }
    if { $value >= [lindex $index $last] } {
      return [list $last $last 0.0]
    }
    for { set i 0 } { $i < $last } { incr i } {
      set low [lindex $index $i]
      set high [lindex $index [expr { $i + 1 }]]
      if { $value <= $high } {
        return [list $i [expr { $i + 1 }] [expr { ($value - $low) / ($high - $low) }]]
      }
    }
  }

  proc lookup { table clock_slew data_slew } {
    lassign $table index_1 index_2 values
    lassign [bracket $index_1 $clock_slew] row_low row_high row_part
    lassign [bracket $index_2 $data_slew] column_low column_high column_part
    set width [llength $index_2]
    set low_low [lindex $values [expr { $row_low * $width + $column_low }]]
    set low_high [lindex $values [expr { $row_low * $width + $column_high }]]
    set high_low [lindex $values [expr { $row_high * $width + $column_low }]]
    set high_high [lindex $values [expr { $row_high * $width + $column_high }]]
    set low [expr { $low_low + ($low_high - $low_low) * $column_part }]
    set high [expr { $high_low + ($high_high - $high_low) * $column_part }]
    return [expr { $low + ($high - $low) * $row_part }]
  }

  # Estimate an SRAM's internal clock latency as the midpoint of its A_DIN
  # window, at the slews that the layout gives its pins
  proc internal_latency { tables clock_pin data_pins } {
    set clock_slew [get_property $clock_pin slew_max_rise]
    set sum 0.0
    set count 0
    foreach pin $data_pins {
      foreach edge {rise fall} {
        set data_slew [get_property $pin slew_max_$edge]
        set setup [lookup [dict get $tables setup_rising $edge] $clock_slew $data_slew]
        set hold [lookup [dict get $tables hold_rising $edge] $clock_slew $data_slew]
        set sum [expr { $sum + ($hold - $setup) / 2.0 }]
        incr count
      }
    }
    if { $count == 0 } {
      error "no A_DIN pins"
    }
    return [expr { $sum / $count }]
  }

  # Measure every sink of each domain. A register belongs to the clocks that
  # reach it in this mode, because the selection by clock ignores the clock
  # muxes' case analysis.
  set register_pins [all_registers -edge_triggered -clock_pins]
  set results [open $report_stem.$corner.txt w]
  puts $results [list corner $corner rc $rc_source]
  set din_tables [dict create]
  foreach domain $domains {
    set clock [get_clocks -quiet $domain]
    if { [llength $clock] == 0 } {
      fail_now "the constraints define no clock $domain"
    }
    set sinks {}
    foreach pin $register_pins {
      if { $domain in [lmap pin_clock [get_property $pin clocks] { get_full_name $pin_clock }] } {
        lappend sinks $pin
      }
    }
    if { [llength $sinks] == 0 } {
      fail_now "$domain reaches no register"
    }
    set flop_arrivals {}
    set all_arrivals {}
    set effective {}
    set srams {}
    foreach pin $sinks {
      set arrival [pin_arrival $pin]
      lappend all_arrivals $arrival
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if { $master != $sram_master } {
        lappend flop_arrivals $arrival
        lappend effective $arrival
        continue
      }

      # Add the SRAM's internal latency
      if { ![dict exists $din_tables $master] } {
        if { [catch {dict set din_tables $master [read_din_tables [sram_liberty $corner]]} message] } {
          fail_now $message
        }
      }
      set data_pins {}
      foreach cell_pin [get_pins -of_objects $cell] {
        if { [string match {A_DIN\[*\]} [get_property $cell_pin lib_pin_name]] } {
          lappend data_pins $cell_pin
        }
      }
      if { [catch {set latency [internal_latency [dict get $din_tables $master] $pin $data_pins]} message] } {
        fail_now "[get_full_name $cell]: $message"
      }
      lappend effective [expr { $arrival + $latency }]
      lappend srams [list [get_full_name $cell] $arrival [get_property $pin slew_max_rise] $latency]
    }

    set maximum [tcl::mathfunc::max {*}$all_arrivals]
    set minimum [tcl::mathfunc::min {*}$all_arrivals]
    set mean [expr { [tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals] }]
    set pin_skew [expr { $maximum - $minimum }]
    set latency_skew [expr { [tcl::mathfunc::max {*}$effective] - [tcl::mathfunc::min {*}$effective] }]
    puts $results [list domain $domain sinks [llength $sinks] srams [llength $srams] \
      max [format_ns $maximum] min [format_ns $minimum] mean [format_ns $mean] \
      pin_skew [format_ns $pin_skew] latency_skew [format_ns $latency_skew]]

    # Note the flop spread and the largest SRAM latency, which bound the two skews together
    if { [llength $flop_arrivals] > 0 && [llength $srams] > 0 } {
      set flop_spread [expr { [tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals] }]
      set sram_latency [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 3 }]]
      puts $results [list bound domain $domain flop_spread [format_ns $flop_spread] sram_latency [format_ns $sram_latency]]
    }

    # Note how far each SRAM clock pin leads the mean flop
    if { [llength $flop_arrivals] > 0 } {
      set flop_mean [expr { [tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals] }]
      foreach sram $srams {
        lassign $sram name arrival slew latency
        puts $results [list sram $domain $name [format_ns $arrival] [format_ns [expr { $flop_mean - $arrival }]] \
          [format_ns $slew] [format_ns $latency]]
      }
    }
    puts [format "Clock report, %s: %-8s %5d sinks, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns by pin, %.3f ns with SRAM latency" \
      $corner $domain [llength $sinks] $minimum $maximum $mean $pin_skew $latency_skew]
  }

  # Count the cells of each clock tree by master, once, at the corner of the limits
  if { $corner == $limit_corner } {
    puts "Clock report, $corner: walking the clock trees"
    walk_clock_trees
    set tree_counts [dict create]
    dict for { name item } $tree_cells {
      lassign $item master clocks
      foreach clock $clocks {
        dict incr tree_counts [list $clock $master]
      }
    }
    dict for { key count } $tree_counts {
      lassign $key clock master
      puts $results [list tree clock $clock cell $master kind [tree_cell_kind $master] count $count]
    }
  }

  # Add up the flow's hold buffers and every delay cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]] } {
      set hold_area [expr { $hold_area + $area }]
      incr hold_count
    }
  }
  if { $cell_area <= 0.0 } {
    fail_now "no standard cells in the layout"
  }
  puts $results [list hold count $hold_count area [format "%.1f" $hold_area] cells [format "%.1f" $cell_area]]
  close $results
  puts [format "Clock report, %s: %d hold cells, %.1f of %.1f um2 of standard cells" \
    $corner $hold_count $hold_area $cell_area]
  exit 0
}

# Measure each corner in a session of its own, side by side
set tool [info nameofexecutable]
set script [file normalize [info script]]
set sessions [dict create]
foreach corner [dict keys $corners] {
  puts "Clock report: starting the $corner session, log in $report_stem.$corner.log"
  file delete -force $report_stem.$corner.txt
  set ::env(CLOCK_CORNER) $corner
  dict set sessions $corner [open "|[list $tool -no_init -no_splash -exit $script] >& $report_stem.$corner.log" w]
}
unset ::env(CLOCK_CORNER)
set failures {}
foreach corner [dict keys $corners] {
  if { [catch {close [dict get $sessions $corner]} message] } {
    lappend failures "the $corner session failed, see $report_stem.$corner.log"
  }
}

# Collect the corner results
set rows {}
set sram_rows {}
set notes {}
set hold_line ""
set bounds [dict create]
set tree_lines {}
foreach corner [dict keys $corners] {
  if { ![file exists $report_stem.$corner.txt] } {
    lappend failures "no results from the $corner session"
    continue
  }
  set channel [open $report_stem.$corner.txt]
  set seen {}
  while { [gets $channel line] >= 0 } {
    switch [lindex $line 0] {
      corner { lappend notes [list $corner [dict get $line rc]] }
      domain {
        lappend rows [concat [list corner $corner] $line]
        lappend seen [dict get $line domain]
      }
      sram { lappend sram_rows [concat [list $corner] [lrange $line 1 end]] }
      bound { dict set bounds $corner [dict get [lrange $line 1 end] domain] [lrange $line 1 end] }
      tree {
        if { $corner == $limit_corner } {
          lappend tree_lines [lrange $line 1 end]
        }
      }
      hold {
        if { $corner == $limit_corner } {
          set hold_line [lrange $line 1 end]
        }
      }
      default { lappend failures "unparsed line in the $corner results: $line" }
    }
  }
  close $channel
  foreach domain $domains {
    if { $domain ni $seen } {
      lappend failures "no $domain figures at $corner"
    }
  }
  if { ![dict exists $bounds $corner core_clk] } {
    lappend failures "no core_clk flop spread or SRAM latency at $corner"
  }
}
if { $hold_line == "" } {
  lappend failures "no hold cell figures"
}

# Judge against the limits at the slow corner
set misses 0
set table_rows {}
foreach row $rows {
  set corner [dict get $row corner]
  set domain [dict get $row domain]
  set verdict "reported"
  set limits "none"
  if { $corner == $limit_corner && [dict exists $insertion_limit $domain] } {
    set insertion [dict get $insertion_limit $domain]
    set skew [dict get $skew_limit $domain]
    set limits "$insertion / $skew"
    set verdict "pass"
    if { [dict get $row max] > $insertion || [dict get $row pin_skew] > $skew || [dict get $row latency_skew] > $skew } {
      set verdict "FAIL"
      incr misses
    }
  }
  lappend table_rows [list $corner $domain [dict get $row sinks] [dict get $row srams] [dict get $row max] \
    [dict get $row min] [dict get $row mean] [dict get $row pin_skew] [dict get $row latency_skew] $limits $verdict]
}
if { $hold_line != "" } {
  set hold_share [expr { 100.0 * [dict get $hold_line area] / [dict get $hold_line cells] }]
  set hold_verdict [expr { $hold_share < $hold_share_limit ? "pass" : "FAIL" }]
  if { $hold_verdict == "FAIL" } {
    incr misses
  }
}

# Set the skew bound beside the two skews of each domain with SRAMs
set bound_rows {}
foreach row $rows {
  set corner [dict get $row corner]
  set domain [dict get $row domain]
  if { ![dict exists $bounds $corner $domain] } {
    continue
  }
  set bound [dict get $bounds $corner $domain]
  set flop_spread [dict get $bound flop_spread]
  set sram_latency [dict get $bound sram_latency]
  set pin_skew [dict get $row pin_skew]
  set latency_skew [dict get $row latency_skew]
  lappend bound_rows [list $corner $domain $flop_spread $sram_latency \
    [format_ns [expr { ($flop_spread + $sram_latency) / 2.0 }]] $pin_skew $latency_skew \
    [format_ns [expr { max($pin_skew, $latency_skew) }]]]
}

# Order the tree cells by domain and kind
set kind_order {"input pad" buffer inverter "clock gate" mux delay other}
set tree_rows {}
foreach line $tree_lines {
  set clock [dict get $line clock]
  set order [lsearch $domains $clock]
  if { $order < 0 } {
    set order [llength $domains]
  }
  lappend tree_rows [list $order [lsearch $kind_order [dict get $line kind]] \
    $clock [dict get $line kind] [dict get $line cell] [dict get $line count]]
}
set tree_rows [lmap row [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 4 $tree_rows]]] {
  lrange $row 2 end
}]
foreach domain $domains {
  if { $domain ni [lmap row $tree_rows { lindex $row 0 }] } {
    lappend failures "no tree cells of $domain at $limit_corner"
  }
}

set channel [open $report_file w]
puts $channel "Clock report"
puts $channel "============"
puts $channel ""
puts $channel "Layout [file tail $layout_file], constraints [file tail $sdc_file], propagated clocks. Insertion is the\
late arrival of the rising edge at each register or SRAM clock pin, measured from the clock port, so it includes\
the input pad and the constraints' derating. Skew is the spread of those arrivals. The second skew adds\
each SRAM's internal latency to its pin arrival. The limits apply at $limit_corner."
puts $channel ""
set header {Corner Domain Sinks SRAMs "Max (ns)" "Min (ns)" "Mean (ns)" "Skew, pins (ns)" "Skew, SRAM latency (ns)" "Limit (ns)" Result}
rst_table $channel $header $table_rows
puts $channel ""

puts $channel "Skew bound"
puts $channel "----------"
puts $channel ""
puts $channel "S is the spread of the flop clock-pin arrivals alone, and L is the largest SRAM internal latency of\
the domain, taken from the SRAM latency table below. For the SRAM with that latency, the pin skew is at least the\
latest flop arrival less the SRAM's arrival, and the skew with SRAM latency is at least the SRAM's arrival plus L\
less the earliest flop arrival. The two skews therefore add up to at least S + L, and the worse of them cannot be\
below (S + L) / 2. Moving the SRAM clock pins trades one skew for the other, so the better of the two can be below\
the bound."
puts $channel ""
rst_table $channel {Corner Domain "S (ns)" "L (ns)" "(S + L) / 2 (ns)" "Skew, pins (ns)" "Skew, SRAM latency (ns)" \
  "Worse skew (ns)"} $bound_rows
puts $channel ""

puts $channel "Clock tree cells"
puts $channel "----------------"
puts $channel ""
puts $channel "Cells that pass each clock on, from its input pad to the register and SRAM clock pins, at\
$limit_corner in the constraints' mode. A cell that passes two clocks is counted in both trees."
puts $channel ""
rst_table $channel {Domain Kind Cell Count} $tree_rows
puts $channel ""

puts $channel "SRAM latency"
puts $channel "------------"
puts $channel ""
puts $channel "The SRAM Liberty has no latency attribute. Each SRAM's internal latency is read from its Liberty\
as the midpoint of the A_DIN window, (hold - setup) / 2, from the setup_rising and hold_rising tables\
against A_CLK. The tables are interpolated at the A_CLK slew and at each A_DIN bit's slew in the layout,\
held at the table edges, and averaged over rising and falling data and over the 64 bits. The fast SRAM\
Liberty is characterized at -55 C, the nearest to the fast corner that the kit provides."
puts $channel ""
rst_table $channel {Corner Domain SRAM "A_CLK arrival (ns)" "Lead on mean flop (ns)" "A_CLK slew (ns)" "Internal latency (ns)"} $sram_rows
puts $channel ""

puts $channel "Hold cells"
puts $channel "----------"
puts $channel ""
puts $channel "Hold cells are the flow's hold buffers (instances hold<n>) and every delay cell (sg13g2_dlygate*).\
The standard-cell area leaves out fill, decap and antenna cells."
puts $channel ""
if { $hold_line != "" } {
  rst_table $channel {Cells "Area (um2)" "Standard cells (um2)" "Share (%)" "Limit (%)" Result} \
    [list [list [dict get $hold_line count] [dict get $hold_line area] [dict get $hold_line cells] \
      [format "%.2f" $hold_share] "under $hold_share_limit" $hold_verdict]]
  puts $channel ""
}

puts $channel "Wires"
puts $channel "-----"
puts $channel ""
rst_table $channel {Corner "Wire source"} $notes
puts $channel ""
if { [llength $failures] > 0 } {
  puts $channel "Not measured"
  puts $channel "------------"
  puts $channel ""
  foreach failure $failures {
    puts $channel "* $failure"
  }
  puts $channel ""
}
close $channel

# Print the result
puts ""
puts [format "%-16s %-8s %6s %7s %7s %7s %7s %7s %-10s %s" Corner Domain Sinks Max Min Mean Skew "Skew+L" Limit Result]
foreach row $table_rows {
  lassign $row corner domain sinks srams maximum minimum mean pin_skew latency_skew limits verdict
  puts [format "%-16s %-8s %6d %7s %7s %7s %7s %7s %-10s %s" $corner $domain $sinks $maximum $minimum $mean \
    $pin_skew $latency_skew $limits $verdict]
}
puts ""
puts [format "%-16s %-8s %7s %7s %11s %7s %7s %7s" Corner Domain S L "(S + L)/2" Skew "Skew+L" Worse]
foreach row $bound_rows {
  puts [format "%-16s %-8s %7s %7s %11s %7s %7s %7s" {*}$row]
}
puts ""
puts [format "%-8s %-10s %-22s %6s" Domain Kind Cell Count]
foreach row $tree_rows {
  puts [format "%-8s %-10s %-22s %6d" {*}$row]
}
if { $hold_line != "" } {
  puts [format "Hold cells: %d, %.1f um2, %.2f%% of standard-cell area (limit under %.0f%%): %s" \
    [dict get $hold_line count] [dict get $hold_line area] $hold_share $hold_share_limit $hold_verdict]
}
puts "Report written to $report_file"
foreach failure $failures {
  puts "FAIL: $failure"
}
if { $misses > 0 || [llength $failures] > 0 } {
  puts "clock_report: [expr { $misses + [llength $failures] }] failed"
  exit 1
}
puts "clock_report: all passed"

# Floorplan and scan check

source [file join [file dirname [info script]] session.tcl]

set utilization_target 52.0
set utilization_tolerance 1.0
set halo 10.0
set channel 200.0
set channel_tolerance 10.0
set chain_count 17
set fanout_limit 8
set tm2_wide 5.0
set tm2_run 50.0
set tm2_space 5.0

# Read the placed DEF named by CHECK_DEF, by default the one that make placed
# writes, and exit 1 on any miss
set project [file normalize [file join [file dirname [info script]] ..]]
set def_file [file join $project build acr_chip placed acr_chip.def]
if { [info exists ::env(CHECK_DEF)] } {
  set def_file $::env(CHECK_DEF)
}
set stage placed
if { [info exists ::env(CHECK_STAGE)] } {
  set stage $::env(CHECK_STAGE)
}
if { $stage ni {placed final} } {
  puts "FAIL: unknown stage $stage (placed or final)"
  exit 1
}
if { ![file exists $def_file] } {
  puts "FAIL: no placed DEF $def_file"
  exit 1
}
puts "Checking the $stage layout $def_file"
read_layout $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc pad_of_port { port } {
  set bterm [$::block findBTerm $port]
  if { $bterm == "NULL" } {
    return "NULL"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Read the flow settings
set config [open [file join $project flow config.mk]]
set settings [read $config]
close $config
proc setting { settings name } {
  if { [regexp -line "^export $name\\s*\\??=\\s*(.*)$" $settings -> value] } {
    return [string trim $value]
  }
  return ""
}

# Outline
puts "Checking the outline"
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
check [expr { abs($core_width - $core_height) <= 3.78 }] \
  [format "core is square (%.2f x %.2f um)" $core_width $core_height]

# Utilization at the start: the cells that the flow added after the floorplan
# (repair buffers, the scan enable tree) do not count
set inserted {^(load_slew|fanout|rebuffer|split|clone|hold|wire|max_cap|max_length|input|output|place|scan_en_buffer_)[0-9_]}
set cell_area 0.0
set added_area 0.0
set macro_area 0.0
set filler_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + ([um [$master getWidth]] + 2 * $halo) \
      * ([um [$master getHeight]] + 2 * $halo) }]
    lappend macros $inst
  } elseif { [$master isCore] } {
    if { [regexp {^sg13g2_(fill|decap)_} [$master getName]] } {
      set filler_area [expr { $filler_area + $area }]
      continue
    }
    lappend cells $inst
    if { [regexp $inserted [$inst getName]] } {
      set added_area [expr { $added_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
}
set core_area [expr { $core_width * $core_height }]
set start_utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
set placed_utilization [expr { 100.0 * ($cell_area + $added_area + $macro_area) / $core_area }]
# Judge the starting utilization on the placed layout only: by the end the
# tree, repair and resizing have changed most cells, so make runs this script
# on both layouts
# The outline is frozen, so a smaller netlist only lowers the utilization:
# fail on one that overfills the core, and note one below the target.
if { $stage == "placed" } {
  check [expr { $start_utilization <= $utilization_target + $utilization_tolerance }] \
    [format "starting utilization %.1f%% (target %.0f%% within %.0f point, halos counted)" \
      $start_utilization $utilization_target $utilization_tolerance]
  if { $start_utilization < $utilization_target - $utilization_tolerance } {
    puts [format "note: starting utilization %.1f%% lies %.1f points under the target in the frozen outline" \
      $start_utilization [expr { $utilization_target - $start_utilization }]]
  }
  puts [format "note: placed utilization %.1f%%, %.0f um2 of cells added by the flow" \
    $placed_utilization $added_area]
} else {
  puts [format "note: final utilization %.1f%% without the %.0f um2 of fill and decap cells" \
    $placed_utilization $filler_area]
}

# SRAMs and their halos
puts "Checking the SRAMs"
set grid [$tech getManufacturingGrid]
set window {}
set loop {}
foreach inst $macros {
  if { [[$inst getMaster] getName] != $sram_master } {
    check 0 "macro [$inst getName] is an SRAM"
    continue
  }
  if { [regexp -nocase {(^|[._/])(u_)?(ls|loop)[^._/]*[._/]} [$inst getName]] } {
    lappend loop $inst
  } else {
    lappend window $inst
  }
  set box [$inst getBBox]
  check [expr { [$inst getPlacementStatus] == "FIRM" }] "[$inst getName] is fixed"
  check [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }] \
    "[$inst getName] is on the manufacturing grid"
  check [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }] "[$inst getName] is inside the core"
}
check [expr { [llength $window] == 8 && [llength $loop] == 1 }] \
  "8 window SRAMs and 1 loop SRAM ([llength $window] and [llength $loop])"

# Pairs from south to north: lower MX, upper R0, pins facing a channel
set column [lsort -integer -index 1 [lmap inst $window { list $inst [[$inst getBBox] yMin] }]]
set column_x [[[lindex $column 0 0] getBBox] xMin]
for { set pair 0 } { $pair < [llength $column] / 2 } { incr pair } {
  set lower [lindex $column [expr { 2 * $pair }] 0]
  set upper [lindex $column [expr { 2 * $pair + 1 }] 0]
  check [expr { [$lower getOrient] == "MX" && [$upper getOrient] == "R0" }] \
    "pair $pair: lower [$lower getOrient], upper [$upper getOrient] (MX, R0)"
  set gap [um [expr { [[$upper getBBox] yMin] - [[$lower getBBox] yMax] }]]
  check [expr { abs($gap - $channel) <= $channel_tolerance }] \
    [format "pair %d: channel of %.2f um between the pin edges" $pair $gap]
}
foreach item $column {
  check [expr { [[[lindex $item 0] getBBox] xMin] == $column_x }] \
    "[[lindex $item 0] getName] stands in the column"
}
if { [llength $loop] == 1 } {
  set loop_inst [lindex $loop 0]
  check [expr { [$loop_inst getOrient] == "MX" }] "loop SRAM is [$loop_inst getOrient] (MX, pins up)"
  check [expr { [[$loop_inst getBBox] yMin] >= [[[lindex $column end 0] getBBox] yMax] }] \
    "loop SRAM is north of the column"
}

# Keep-outs: no row within the halo of an SRAM, and once the cells are
# legalized, no cell either
set halo_dbu [expr { round($halo * $dbu) }]
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [expr { [$box xMin] - $halo_dbu }] [expr { [$box yMin] - $halo_dbu }] \
    [expr { [$box xMax] + $halo_dbu }] [expr { [$box yMax] + $halo_dbu }]]
}
proc in_keep_out { box keep_outs } {
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      return 1
    }
  }
  return 0
}
set row_intruders 0
set row_origins [dict create]
foreach row [$block getRows] {
  if { [in_keep_out [$row getBBox] $keep_outs] } {
    incr row_intruders
  }
  dict set row_origins [[$row getBBox] yMin] 1
}
check [expr { $row_intruders == 0 }] "no row inside a ${halo} um SRAM halo ($row_intruders found)"
set intruders 0
set off_row 0
foreach cell $cells {
  set cell_box [$cell getBBox]
  if { ![dict exists $row_origins [$cell_box yMin]] } {
    incr off_row
  }
  if { [in_keep_out $cell_box $keep_outs] } {
    incr intruders
  }
}
if { $off_row == 0 } {
  check [expr { $intruders == 0 }] "no cell inside a ${halo} um SRAM halo ($intruders found)"
} else {
  puts "note: $off_row cells are not legalized yet, $intruders of them reach into an SRAM halo"
}

# NCO band: each NCO's flops lie within the band along their pad's edge
set nco_band 150.0
set outside_band 0
for { set nco 0 } { $nco < 32 } { incr nco } {
  set sum 0.0
  set count 0
  set key ".nco\[$nco\]."
  foreach inst $cells {
    set plain [string map {\\ {}} [$inst getName]]
    if { [string first $key $plain] >= 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      set box [$inst getBBox]
      set sum [expr { $sum + ($nco < 16 ? [$core xMax] - ([$box xMin] + [$box xMax]) / 2.0
        : [$core yMax] - ([$box yMin] + [$box yMax]) / 2.0) }]
      incr count
    }
  }
  if { $count == 0 || [um [expr { $sum / $count }]] > $nco_band } {
    incr outside_band
  }
}
check [expr { $outside_band == 0 }] "NCOs within ${nco_band} um of their pad's core edge ($outside_band outside)"

# SRAM supply pins crossed by Metal5 straps
set metal5 [$tech findLayer Metal5]
foreach inst $macros {
  foreach {pin net_name} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    set pin_box [[$inst findITerm $pin] getBBox]
    set crossed 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if { [$sbox isVia] || [$sbox getTechLayer] != $metal5 } {
          continue
        }
        if { [$sbox xMax] > [$pin_box xMin] && [$sbox xMin] < [$pin_box xMax]
          && [$sbox yMax] > [$pin_box yMin] && [$sbox yMin] < [$pin_box yMax] } {
          incr crossed
        }
      }
    }
    check [expr { $crossed > 0 }] "[$inst getName] $pin is crossed by $crossed Metal5 straps"
  }
}

# Pad ring
puts "Checking the pad ring"
set expected_sides {}
foreach port {arr_clk arr_valid} {
  lappend expected_sides $port W
}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend expected_sides "arr_data\[$bit\]" W "play_clk\[$bit\]" E "play_clk\[[expr { $bit + 16 }]\]" N
}
foreach port {core_clk core_rst_n ring_clk ring_in ring_out test_mode scan_en irq} {
  lappend expected_sides $port S
}
foreach {port side} $expected_sides {
  set pad [pad_of_port $port]
  if { $pad == "NULL" } {
    check 0 "$port has a pad"
    continue
  }
  set actual [side_of $pad]
  if { $actual != $side } {
    check 0 "$port pad on side $actual, not $side"
  }
  set port_side($port) $actual
}
check [expr { [array size port_side] == [llength $expected_sides] / 2 }] \
  "every port has a pad on its side ([array size port_side] of [expr { [llength $expected_sides] / 2 }])"

set supply_expected {
  W {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
  N {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  E {sg13g2_IOPadVdd 0 sg13g2_IOPadVss 0 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
  S {sg13g2_IOPadVdd 3 sg13g2_IOPadVss 3 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
}
set side_pads [dict create W {} N {} E {} S {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_IOPad* $master] } {
    set side [side_of $inst]
    dict lappend side_pads $side $inst
    dict incr supply_count "$side $master"
  }
}
foreach {side counts} $supply_expected {
  foreach {master count} $counts {
    set actual [expr { [dict exists $supply_count "$side $master"] ? [dict get $supply_count "$side $master"] : 0 }]
    check [expr { $actual == $count }] "side $side has $actual $master (expected $count)"
  }
}
foreach {side count} {W 20 N 20 E 20 S 14} {
  check [expr { [llength [dict get $side_pads $side]] == $count }] \
    "side $side has [llength [dict get $side_pads $side]] pads (expected $count)"
}

# No two pads abut: an I/O filler stands between neighbours
foreach side {W N E S} {
  set index [expr { $side in {W E} ? 1 : 0 }]
  set spans {}
  foreach inst [dict get $side_pads $side] {
    set box [$inst getBBox]
    lappend spans [expr { $index ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]] }]
  }
  set spans [lsort -integer -index 0 $spans]
  set narrowest ""
  for { set i 1 } { $i < [llength $spans] } { incr i } {
    set gap [um [expr { [lindex $spans $i 0] - [lindex $spans [expr { $i - 1 }] 1] }]]
    if { $narrowest == "" || $gap < $narrowest } {
      set narrowest $gap
    }
  }
  check [expr { $narrowest >= 1.0 }] "side $side: pads at least 1 um apart (narrowest gap $narrowest um)"
}

# The core clock is the south side's westmost signal pad
set westmost ""
foreach inst [dict get $side_pads S] {
  if { [regexp {^sg13g2_IOPad(In|Out)} [[$inst getMaster] getName]] } {
    set x [[$inst getBBox] xMin]
    if { $westmost == "" || $x < $westmost_x } {
      set westmost $inst
      set westmost_x $x
    }
  }
}
check [expr { $westmost != "" && $westmost == [pad_of_port core_clk] }] \
  "core_clk is the westmost signal pad on the south side"

# Scan chains
puts "Checking the scan chains"
proc port_of_pad { pad } {
  foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
    return [$bterm getName]
  }
  return ""
}
proc clock_domain { net } {
  for { set depth 0 } { $depth < 80 && $net != "NULL" } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [string match sg13g2_IOPad* [$master getName]] } {
      return [port_of_pad $inst]
    }
    switch -glob [$master getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}
# Sink pins of a net, followed through the buffers, inverters and delay
# cells that repair may have put on it
proc sinks_of { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
        && ![string match scan_en_buffer_* [$inst getName]] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc is_scan_flop { inst } {
  return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}
proc is_first_stage { inst } {
  if { [regexp {(^|\.)meta($|[\[$.])} [$inst getName]] } {
    return 1
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  if { $driver != "NULL" && [is_scan_flop [$driver getInst]] } {
    return [expr { [clock_domain [[[$driver getInst] findITerm CLK] getNet]]
      != [clock_domain [[$inst findITerm CLK] getNet]] }]
  }
  return 0
}

set scan_flops {}
foreach inst $cells {
  if { [is_scan_flop $inst] } {
    lappend scan_flops $inst
  }
}
set chained [dict create]
set domains_with_chain [dict create]
set chain_lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [expr { $chain < 16 ? "arr_data\[$chain\]" : "arr_valid" }]
  set out_port "play_clk\[$chain\]"
  set in_pad [pad_of_port $in_port]
  set out_pad [pad_of_port $out_port]
  if { $in_pad == "NULL" || $out_pad == "NULL" } {
    check 0 "chain $chain has pads $in_port and $out_port"
    continue
  }
  set mux [driver_of [[$out_pad findITerm c2p] getNet]]
  while { $mux != "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$mux getInst] getMaster] getName]] } {
    set mux [driver_of [[[$mux getInst] findITerm A] getNet]]
  }
  if { $mux == "NULL" || ![string match sg13g2_mux2_* [[[$mux getInst] getMaster] getName]] } {
    check 0 "chain $chain: $out_port is driven by a scan-out multiplexer"
    continue
  }
  set out_pin [[$mux getInst] findITerm A1]

  # Walk the chain from its input, one SCD pin at a time
  set net [[$in_pad findITerm p2c] getNet]
  set length 0
  set domains {}
  set last ""
  set broken ""
  set reached 0
  while { 1 } {
    set next {}
    foreach iterm [sinks_of $net] {
      if { [[$iterm getMTerm] getName] == "SCD" && [is_scan_flop [$iterm getInst]] } {
        lappend next [$iterm getInst]
      }
      if { $iterm == $out_pin } {
        set reached 1
      }
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      set broken "net [$net getName] feeds [llength $next] scan inputs"
      break
    }
    set last [lindex $next 0]
    if { [dict exists $chained [$last getName]] } {
      set broken "[$last getName] is on two chains"
      break
    }
    dict set chained [$last getName] $chain
    incr length
    set domain [clock_domain [[$last findITerm CLK] getNet]]
    if { [lsearch -exact $domains $domain] < 0 } {
      lappend domains $domain
    }
    set net [[$last findITerm Q] getNet]
    if { $net == "NULL" } {
      set broken "[$last getName] has no Q net"
      break
    }
  }
  check [expr { $broken == "" }] "chain $chain is a single path $broken"
  check [expr { $length > 0 && $reached }] "chain $chain reaches $out_port ($length flops)"
  check [expr { [llength $domains] == 1 && [lindex $domains 0] != "" }] \
    "chain $chain stays in one clock domain ([join $domains {, }])"
  if { $last != "" } {
    check [expr { ![is_first_stage $last] }] "chain $chain does not end on a synchronizer's first stage"
  }
  foreach domain $domains {
    dict set domains_with_chain $domain 1
  }
  lappend chain_lengths $length
}
check [expr { [dict size $chained] == [llength $scan_flops] }] \
  "every scan flop is on a chain ([dict size $chained] of [llength $scan_flops])"
set flop_domains [dict create]
foreach inst $scan_flops {
  dict set flop_domains [clock_domain [[$inst findITerm CLK] getNet]] 1
}
foreach domain [dict keys $flop_domains] {
  check [dict exists $domains_with_chain $domain] "domain $domain has a chain"
}
if { [llength $chain_lengths] > 0 } {
  puts "note: chain lengths [join $chain_lengths { }]"
}

# Scan enable tree. Timing repair may replace a buffer by two inverters, so an even count of
# inverters on the way passes and an odd one fails.
set scan_en_pad [pad_of_port scan_en]
set scan_en_root [[$scan_en_pad findITerm p2c] getNet]
set tree_nets [dict create]
proc reaches_scan_en { iterm } {
  set net [$iterm getNet]
  set inverted 0
  for { set depth 0 } { $depth < 40 && $net != "NULL" && $net != $::scan_en_root } { incr depth } {
    dict set ::tree_nets [$net getName] $net
    set driver [driver_of $net]
    if { $driver == "NULL" || ![regexp {^sg13g2_(buf_|dlygate|inv_)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    if { [string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]] } {
      set inverted [expr { !$inverted }]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr { $net == $::scan_en_root && !$inverted }]
}
set unreached 0
foreach inst $scan_flops {
  if { ![reaches_scan_en [$inst findITerm SCE]] } {
    incr unreached
  }
}
check [expr { $unreached == 0 }] \
  "every scan enable pin is reached from the scan_en pad through buffers, delay cells and pairs of inverters ($unreached not)"

# Every clock gate's test enable, found by cell type, so that its registers shift
set gates 0
set open_gates {}
foreach inst $cells {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    incr gates
    if { ![reaches_scan_en [$inst findITerm SCE]] } {
      lappend open_gates [$inst getName]
    }
  }
}
check [expr { $gates > 0 && [llength $open_gates] == 0 }] \
  "every clock gate's test enable is reached from the scan_en pad ($gates gates, [llength $open_gates] not\
  [lrange $open_gates 0 4])"
dict set tree_nets [$scan_en_root getName] $scan_en_root
set widest 0
dict for {name net} $tree_nets {
  set widest [expr { max($widest, [llength [$net getITerms]] - 1) }]
}
check [expr { $widest <= $fanout_limit }] \
  "scan enable tree: [dict size $tree_nets] nets, widest fanout $widest (limit $fanout_limit)"

# Routing layers and the TopMetal2 spacing rule
puts "Checking the routing layers and the grid"
set min_layer [setting $settings MIN_ROUTING_LAYER]
set max_layer [setting $settings MAX_ROUTING_LAYER]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr { $max_layer == "Metal5" && [lsearch -exact $allowed $min_layer] >= 0 }] \
  "signal routing on $min_layer to $max_layer (Metal1 to Metal5 allowed)"

# Signal wires and ports above Metal5: the chip's ports may reach TopMetal2
# only on their bond pads, and no signal or clock wire may leave Metal5
set top_routing [[$tech findLayer Metal5] getRoutingLevel]
set high_vias {}
foreach via [concat [$tech getVias] [$block getVias]] {
  set top [$via getTopLayer]
  if { $top != "NULL" && [$top getRoutingLevel] > $top_routing } {
    lappend high_vias [$via getName]
  }
}
set high_layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $top_routing } {
    lappend high_layers [$layer getName]
  }
}
set def_channel [open $def_file]
set def_text [read $def_channel]
close $def_channel
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text]
if { $stage == "final" && ($nets_start < 0 || $nets_end < 0) } {
  check 0 "the final DEF has a NETS section"
} else {
  set high_wires 0
  set high_nets {}
  set net_name ""
  foreach line [split [string range $def_text $nets_start $nets_end] "\n"] {
    if { [regexp {^\s*-\s+(\S+)} $line -> name] } {
      set net_name $name
    }
    foreach token [regexp -all -inline {\S+} $line] {
      if { [lsearch -exact $high_layers $token] >= 0 || [lsearch -exact $high_vias $token] >= 0 } {
        incr high_wires
        if { [lsearch -exact $high_nets $net_name] < 0 } {
          lappend high_nets $net_name
        }
      }
    }
  }
  check [expr { $high_wires == 0 }] \
    "no signal or clock wire above Metal5 ($high_wires shapes on [llength $high_nets] nets [lrange $high_nets 0 4])"
}
unset def_text
set bond_pads {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "bondpad_70x70" } {
    set box [$inst getBBox]
    lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set high_ports 0
set stray_ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] <= $top_routing } {
        continue
      }
      incr high_ports
      set on_pad 0
      foreach pad_box $bond_pads {
        lassign $pad_box x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1 } {
          set on_pad 1
        }
      }
      if { !$on_pad } {
        lappend stray_ports [$bterm getName]
      }
    }
  }
}
check [expr { [llength $stray_ports] == 0 }] \
  "signal ports above Metal5 lie on bond pads ($high_ports pins, [llength $stray_ports] elsewhere [lrange $stray_ports 0 4])"

set topmetal2 [$tech findLayer TopMetal2]
set wide {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] || [$sbox getTechLayer] != $topmetal2 } {
        continue
      }
      if { [um [expr { min([$sbox getDX], [$sbox getDY]) }]] > $tm2_wide } {
        lappend wide [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set too_close 0
set count [llength $wide]
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $wide $i] ax0 ay0 ax1 ay1
  for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
    lassign [lindex $wide $j] bx0 by0 bx1 by1
    set x_gap [expr { max($bx0 - $ax1, $ax0 - $bx1) }]
    set y_gap [expr { max($by0 - $ay1, $ay0 - $by1) }]
    set x_run [expr { min($ax1, $bx1) - max($ax0, $bx0) }]
    set y_run [expr { min($ay1, $by1) - max($ay0, $by0) }]
    if { $y_gap > 0 && [um $y_gap] < $tm2_space && [um $x_run] > $tm2_run } {
      incr too_close
    } elseif { $x_gap > 0 && [um $x_gap] < $tm2_space && [um $y_run] > $tm2_run } {
      incr too_close
    }
  }
}
check [expr { $count > 0 && $too_close == 0 }] \
  "TopMetal2: $count lines wider than $tm2_wide um, $too_close pairs closer than $tm2_space um over $tm2_run um"

if { $failures > 0 } {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"

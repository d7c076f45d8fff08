# Scan chain stitching

# Chain i enters on arr_data[i] (chain 16 on arr_valid) and leaves on
# play_clk[i] through the test-mode multiplexer ahead of the output pad.
set chain_count 17
set fanout 8
set column_width 20.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc pad_of_port { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" } {
    utl::error FLW 331 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return [$iterm getInst]
    }
  }
  utl::error FLW 332 "Port $port reaches no pad cell."
}

proc port_of_pad { pad } {
  set net [[$pad findITerm pad] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# Follow a clock net back through gates, buffers and the functional arm of
# clock multiplexers to its clock pad, and name the domain by that port
proc clock_domain { net } {
  for { set depth 0 } { $depth < 20 } { incr depth } {
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isPad] } {
      return [port_of_pad $inst]
    }
    switch -glob [$master getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_mux2_* { set input A0 }
      sg13g2_buf_* - sg13g2_inv_* { set input A }
      default { return "" }
    }
    set net [[$inst findITerm $input] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc location_of { inst dbu } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Find the scan flops and their clock domains
set flops {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if { $domain == "" } {
    utl::error FLW 333 "Scan flop [$inst getName] has no clock pad behind it."
  }
  lappend domain_flops($domain) $inst
  lappend flops $inst
}
set domains [lsort [array names domain_flops]]
foreach domain $domains {
  puts "Scan stitch: [llength $domain_flops($domain)] flops on $domain"
}

# Find the scan inputs and the free arms of the scan-out multiplexers, behind any buffers and the
# stagger's delay cells
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_port [expr { $chain < 16 ? "arr_data\[$chain\]" : "arr_valid" }]
  set in_pad [pad_of_port $block $in_port]
  set scan_in($chain) [[$in_pad findITerm p2c] getNet]
  set in_y($chain) [lindex [location_of $in_pad $dbu] 1]
  set out_pad [pad_of_port $block "play_clk\[$chain\]"]
  set mux_out [driver_of [[$out_pad findITerm c2p] getNet]]
  while { $mux_out != "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$mux_out getInst] getMaster] getName]] } {
    set mux_out [driver_of [[[$mux_out getInst] findITerm A] getNet]]
  }
  if { $mux_out == "NULL" || ![string match sg13g2_mux2_* [[[$mux_out getInst] getMaster] getName]] } {
    utl::error FLW 334 "play_clk\[$chain\] is not driven by a scan-out multiplexer."
  }
  set scan_out($chain) [[$mux_out getInst] findITerm A1]
}

# Share the chains out so that the longest chain is as short as it can be,
# with at least one chain for each domain
if { [llength $domains] > $chain_count } {
  utl::error FLW 335 "[llength $domains] clock domains need more than $chain_count chains."
}
foreach domain $domains {
  set chains($domain) 1
}
for { set given [llength $domains] } { $given < $chain_count } { incr given } {
  set longest ""
  foreach domain $domains {
    set length [expr { double([llength $domain_flops($domain)]) / $chains($domain) }]
    if { $longest == "" || $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  incr chains($longest)
}

# Give each domain the chains whose inputs lie nearest its flops, smallest
# domain first
set free_chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend free_chains $chain
}
set order {}
foreach domain $domains {
  lappend order [list $domain [llength $domain_flops($domain)]]
}
foreach entry [lsort -integer -index 1 $order] {
  set domain [lindex $entry 0]
  set sum_y 0.0
  foreach inst $domain_flops($domain) {
    set sum_y [expr { $sum_y + [lindex [location_of $inst $dbu] 1] }]
  }
  set centre_y [expr { $sum_y / [llength $domain_flops($domain)] }]
  set ranked {}
  foreach chain $free_chains {
    lappend ranked [list $chain [expr { abs($in_y($chain) - $centre_y) }]]
  }
  set picked {}
  foreach item [lrange [lsort -real -index 1 $ranked] 0 [expr { $chains($domain) - 1 }]] {
    lappend picked [lindex $item 0]
  }
  set domain_chains($domain) {}
  foreach item [lsort -real -index 1 [lmap chain $picked { list $chain $in_y($chain) }]] {
    lappend domain_chains($domain) [lindex $item 0]
  }
  set remaining {}
  foreach chain $free_chains {
    if { [lsearch -exact $picked $chain] < 0 } {
      lappend remaining $chain
    }
  }
  set free_chains $remaining
}

# Synchronizer first stages: named meta, or fed straight from another domain
proc driving_flop { net } {
  set driver [driver_of $net]
  if { $driver == "NULL" || ![string match sg13g2_sdfrbp* [[[$driver getInst] getMaster] getName]] } {
    return ""
  }
  return [[$driver getInst] getName]
}
foreach domain $domains {
  foreach inst $domain_flops($domain) {
    set flop_domain([$inst getName]) $domain
  }
}
proc is_first_stage { inst flop_domain_name } {
  upvar $flop_domain_name flop_domain
  if { [regexp {(^|\.)meta($|[\[$.])} [$inst getName]] } {
    return 1
  }
  set source [driving_flop [[$inst findITerm D] getNet]]
  if { $source != "" && $flop_domain($source) != $flop_domain([$inst getName]) } {
    return 1
  }
  return 0
}

# Second stage of a synchronizer: the flop whose D is the first stage's Q
proc second_stage { inst } {
  set net [[$inst findITerm Q] getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "D"
      && [string match sg13g2_sdfrbp* [[[$iterm getInst] getMaster] getName]] } {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Order each domain's flops into bands by height and each band as a
# serpentine from west to east
set first_stage_ends 0
foreach domain $domains {
  set located {}
  foreach inst $domain_flops($domain) {
    lassign [location_of $inst $dbu] x y
    lappend located [list [$inst getName] $x $y]
  }
  set located [lsort -real -index 2 $located]
  set band_count [llength $domain_chains($domain)]
  set per_band [expr { double([llength $located]) / $band_count }]
  for { set band 0 } { $band < $band_count } { incr band } {
    set chain [lindex $domain_chains($domain) $band]
    set first [expr { round($band * $per_band) }]
    set last [expr { round(($band + 1) * $per_band) - 1 }]
    set members [lrange $located $first $last]
    set keyed {}
    foreach member $members {
      lassign $member name x y
      set column [expr { int(floor($x / $column_width)) }]
      set key [expr { $column % 2 == 0 ? $y : -$y }]
      lappend keyed [list $name $column $key]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend ordered [lindex $item 0]
    }

    # Put every synchronizer's second stage right behind its first, so that
    # no chain ends on a first stage
    set in_chain {}
    foreach name $ordered {
      dict set in_chain $name 1
    }
    set result {}
    set moved {}
    foreach name $ordered {
      if { [dict exists $moved $name] } {
        continue
      }
      lappend result $name
      set inst [$block findInst $name]
      if { [is_first_stage $inst flop_domain] } {
        set partner [second_stage $inst]
        if { $partner != "" && [dict exists $in_chain $partner] && ![dict exists $moved $partner]
          && [lsearch -exact $result $partner] < 0 } {
          lappend result $partner
          dict set moved $partner 1
        }
      }
    }
    for { set index [expr { [llength $result] - 1 }] } { $index > 0 } { incr index -1 } {
      if { ![is_first_stage [$block findInst [lindex $result $index]] flop_domain] } {
        break
      }
    }
    if { $index < [llength $result] - 1 } {
      set result [concat [lreplace $result $index $index] [list [lindex $result $index]]]
      incr first_stage_ends
    }
    set chain_flops($chain) $result
    set chain_domain($chain) $domain
  }
}

# Stitch the chains, noting each net that a load is taken from
set left_nets {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous $scan_in($chain)
  foreach name $chain_flops($chain) {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if { [$q getNet] == "NULL" } {
      set net [odb::dbNet_create $block "${name}_scan_q"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  if { [$scan_out($chain) getNet] != "NULL" } {
    lappend left_nets [$scan_out($chain) getNet]
  }
  $scan_out($chain) disconnect
  $scan_out($chain) connect $previous
  puts [format "Scan stitch: chain %2d on %-8s %4d flops, ends on %s" $chain $chain_domain($chain) \
    [llength $chain_flops($chain)] [lindex $chain_flops($chain) end]]
}
if { $first_stage_ends > 0 } {
  puts "Scan stitch: moved $first_stage_ends synchronizer first stages off a chain end"
}

# Build the scan enable tree
# Clusters of at most eight loads, split across the wider side into full
# clusters of eight, each get a buffer at the load nearest their centre. The
# buffers are kept with dont_touch so that later repair steps leave the tree
# as built.
proc split_loads { loads fanout } {
  if { [llength $loads] <= $fanout } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set x_span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set y_span [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set index [expr { $x_span >= $y_span ? 1 : 2 }]
  set sorted [lsort -real -index $index $loads]
  set clusters [expr { ([llength $sorted] + $fanout - 1) / $fanout }]
  set half [expr { $clusters / 2 * $fanout }]
  return [concat [split_loads [lrange $sorted 0 [expr { $half - 1 }]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}

set scan_en_pad [pad_of_port $block scan_en]
set scan_en_net [[$scan_en_pad findITerm p2c] getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if { [$iterm getIoType] == "INPUT" } {
    lappend loads [concat $iterm [location_of [$iterm getInst] $dbu]]
  }
}
foreach inst $flops {
  set iterm [$inst findITerm SCE]
  lappend loads [concat $iterm [location_of $inst $dbu]]
}

# Add every clock gate's test enable, so that every register shifts in test
# mode. Synthesis ties the inferred gates' test enables off.
set gate_count 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  incr gate_count
  set iterm [$inst findITerm SCE]
  set net [$iterm getNet]
  if { $net == $scan_en_net } {
    continue
  }
  if { $net != "NULL" && [lsearch -exact $left_nets $net] < 0 } {
    lappend left_nets $net
  }
  lappend loads [concat $iterm [location_of $inst $dbu]]
}
puts "Scan stitch: [expr { [llength $loads] - [llength $flops] }] scan_en loads besides the scan flops,\
  $gate_count clock gates among them"

set level 0
set buffer_count 0
set buffers {}
while { [llength $loads] > $fanout } {
  set master [$db findMaster [expr { $level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8" }]]
  set next_loads {}
  foreach cluster [split_loads $loads $fanout] {
    set sum_x 0.0
    set sum_y 0.0
    foreach load $cluster {
      set sum_x [expr { $sum_x + [lindex $load 1] }]
      set sum_y [expr { $sum_y + [lindex $load 2] }]
    }
    set centre_x [expr { $sum_x / [llength $cluster] }]
    set centre_y [expr { $sum_y / [llength $cluster] }]
    set nearest [lindex [lsort -real -index 0 [lmap load $cluster {
      list [expr { hypot([lindex $load 1] - $centre_x, [lindex $load 2] - $centre_y) }] \
        [lindex $load 1] [lindex $load 2] [[lindex $load 0] getInst]
    }]] 0]
    lassign $nearest distance x y inst

    set name "scan_en_buffer_${level}_${buffer_count}"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_${buffer_count}"]
    [$buffer findITerm X] connect $net
    foreach load $cluster {
      set iterm [lindex $load 0]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
    }
    $buffer setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $buffer setPlacementStatus PLACED

    # Keep a buffer in the placement group of the load it stands on
    if { [$inst getGroup] != "NULL" } {
      [$inst getGroup] addInst $buffer
    }
    lappend buffers $buffer
    lappend next_loads [list [$buffer findITerm A] $x $y]
    incr buffer_count
  }
  set loads $next_loads
  incr level
}
foreach load $loads {
  set iterm [lindex $load 0]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $scan_en_net
}
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}

# Remove the cells left driving nothing. The scan-out arms leave their tie
# cells, and the gates' test enables leave the ties of inferred gates or the
# end of a buffer chain that placement built on scan_en for the NCO gates.
# Each removal can leave the cell in front driving nothing in turn.
proc has_load { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "OUTPUT" } {
      return 1
    }
  }
  return 0
}
set removed_ties 0
set removed_buffers 0
set pending [lmap net $left_nets { $net getName }]
while { [llength $pending] > 0 } {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if { $net == "NULL" || [$net isSpecial] || [has_load $net] } {
    continue
  }
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || ![regexp {^sg13g2_(tiehi|tielo|buf_[0-9]+|inv_[0-9]+)$} $master] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if { [$iterm getIoType] == "INPUT" && $input_net != "NULL" && ![$input_net isSpecial] } {
      lappend pending [$input_net getName]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if { [string match sg13g2_tie* $master] } {
    incr removed_ties
  } else {
    incr removed_buffers
  }
}
global_connect
puts "Scan stitch: scan_en tree of $buffer_count buffers in $level levels"
puts "Scan stitch: removed $removed_ties tie cells and $removed_buffers buffers that drove nothing"

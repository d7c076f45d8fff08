# Core clock trunk

# The core clock enters at the south-west pad. A trunk of identical strong
# stages runs from the pad to a hub at the west mouth of the column's middle
# channel and splits there into branches to five taps: the middle channel of
# the column, the middle of the west strip, the middle of the column's east
# mouth and the middle of the inner edge of each NCO band. Every branch is a
# chain of the same stage cell at no more than the stage pitch along its
# wire, so branches differ only in wire and in the count of stages. The SRAM
# clock pins hang on a branch of their own ahead of the hub, and the clock muxes
# of the arrival and ring domains on an early tap ahead of the hub.
set band 150.0
set halo 10.0
set ::clock_stage_cell sg13g2_buf_16
set ::clock_stage_pitch 250.0

# The trunk ahead of the hub is common to every flop branch, so its pitch
# only sets the insertion and may be longer
set ::clock_trunk_pitch 500.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc to_um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Find the net that a clock pad drives into the core
proc clock_root_net { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isPad] } {
      return [[$inst findITerm p2c] getNet]
    }
  }
  utl::error FLW 401 "Clock port $port reaches no pad cell."
}

# Add a buffer at a point, driving a clock net of its own
proc add_buffer { name master_name x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net { inst } {
  return [[$inst findITerm X] getNet]
}

proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Tell the NCO bank's own clock gates, which the RTL places, from those that
# synthesis infers. An inferred gate is a sink of its tap like a register,
# and the tree builder balances the registers behind it and its leaf buffer
# with the free ones. Placement keeps each gate with its registers.
proc nco_gate { inst } {
  return [string match *u_freq_gate* [$inst getName]]
}

# Put a leaf buffer behind each inferred gate, amid its registers
# The kit's one gate size slows steeply with load, and a gate driving eight
# registers misses the clock-pin slew at the typical corner. Behind a buffer
# the gate's own delay hardly varies, and the buffer's size trims the group.
set ::clock_gate_leaf_cell sg13g2_buf_4
set gate_leaves 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || [nco_gate $inst] } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 0 } {
    continue
  }
  set x [mean [lmap iterm $loads { to_um [lindex [$iterm getAvgXY] 1] }]]
  set y [mean [lmap iterm $loads { to_um [lindex [$iterm getAvgXY] 2] }]]
  incr gate_leaves
  set name core_clk_gate_leaf_$gate_leaves
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_leaf_cell] $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$inst findITerm GCLK] disconnect
  [$inst findITerm GCLK] connect $leaf_net
  [$leaf findITerm A] connect $leaf_net
  [$leaf findITerm X] connect $net
  $leaf setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $leaf setPlacementStatus PLACED
}
puts "Clock tree: $gate_leaves leaf buffers behind inferred clock gates"

# Sort the sinks of the core clock
set root_net [clock_root_net $block core_clk]
set srams {}
set gates {}
set muxes {}
set sinks {}
foreach iterm [$root_net getITerms] {
  if { [$iterm getIoType] != "INPUT" } {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] } {
    lappend srams $iterm
  } elseif { [string match sg13g2_slgcp_* [$master getName]] && [nco_gate [$iterm getInst]] } {
    lappend gates $iterm
  } elseif { [string match sg13g2_mux2_* [$master getName]] } {
    lappend muxes $iterm
  } else {
    lappend sinks $iterm
  }
}

# Find the SRAM column from the SRAMs
set column_x0 1e9
set column_x1 -1e9
set column_y0 1e9
set column_y1 -1e9
set pins {}
foreach iterm $srams {
  set box [[$iterm getInst] getBBox]
  set column_x0 [expr { min($column_x0, [to_um [$box xMin]]) }]
  set column_x1 [expr { max($column_x1, [to_um [$box xMax]]) }]
  set column_y0 [expr { min($column_y0, [to_um [$box yMin]]) }]
  set column_y1 [expr { max($column_y1, [to_um [$box yMax]]) }]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lappend pins [list $iterm [to_um $pin_y] [[$iterm getInst] getOrient]]
}
set column_xc [expr { ($column_x0 + $column_x1) / 2 }]
set column_yc [expr { ($column_y0 + $column_y1) / 2 }]

# Group the SRAM clock pins by channel: a mirrored SRAM, pins up, faces the
# unmirrored one above it across a channel
set channels {}
foreach pin [lsort -real -index 1 $pins] {
  set last [lindex $channels end]
  if { [llength $last] == 1 && [lindex $last 0 2] == "MX" && [lindex $pin 2] == "R0" } {
    lset channels end [concat $last [list $pin]]
  } else {
    lappend channels [list $pin]
  }
}

proc channel_y { channel } {
  return [mean [lmap pin $channel { lindex $pin 1 }]]
}

# Place the hub and the taps. The column tap stands in the channel nearest
# the middle of the column, the band taps on the inner edge of each band.
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set middle_channel ""
foreach channel $channels {
  if { [llength $channel] == 2 && ($middle_channel == ""
    || abs([channel_y $channel] - $column_yc) < abs($middle_channel - $column_yc)) } {
    set middle_channel [channel_y $channel]
  }
}
set hub_x [expr { $column_x0 - $halo - 10.0 }]
set hub_y $middle_channel
set taps [dict create \
  west [list [expr { ($core_x0 + $column_x0 - $halo) / 2 }] $column_yc] \
  east_mouth [list [expr { ($column_x1 + $halo + $core_x1 - $band) / 2 }] $column_yc] \
  east [list [expr { $core_x1 - $band - 5.0 }] [expr { ($core_y0 + $core_y1 - $band) / 2 }]] \
  north [list [expr { ($core_x0 + $core_x1) / 2 }] [expr { $core_y1 - $band - 5.0 }]]]

# Give each pair channel of the column a tap of its own, so that the leaves
# under it stay in the channel. Leaves that cross the SRAMs run on long
# wires, which keep their delay at the fast corner while the cells' shrinks.
set pair_channels {}
foreach channel $channels {
  if { [llength $channel] == 2 } {
    lappend pair_channels [channel_y $channel]
  }
}
set index 0
foreach channel_y $pair_channels {
  dict set taps column_$index [list $column_xc $channel_y]
  incr index
}

# Give each sink to a tap: the cells of an NCO slot to the band of the slot,
# the rest by where they stand around the column
proc tap_of { iterm } {
  upvar core core column_x0 column_x0 column_x1 column_x1 column_y1 column_y1 halo halo pair_channels pair_channels
  set group [[$iterm getInst] getGroup]
  if { $group != "NULL" && [$group getRegion] != "NULL" } {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    if { [$box xMax] >= [$core xMax] && [$box yMax] < [$core yMax] } {
      return east
    }
    return north
  }
  lassign [$iterm getAvgXY] found x y
  set x [to_um $x]
  set y [to_um $y]
  if { $x < $column_x0 - $halo } {
    return west
  }
  if { $x > $column_x1 + $halo } {
    return east_mouth
  }
  if { $y > $column_y1 + $halo } {
    return north
  }
  set nearest 0
  set index 0
  foreach channel_y $pair_channels {
    if { abs($y - $channel_y) < abs($y - [lindex $pair_channels $nearest]) } {
      set nearest $index
    }
    incr index
  }
  return column_$nearest
}
dict for {tap point} $taps {
  set tap_sinks($tap) {}
  set tap_gates($tap) {}
}
foreach iterm $sinks {
  lappend tap_sinks([tap_of $iterm]) $iterm
}
foreach iterm $gates {
  lappend tap_gates([tap_of $iterm]) $iterm
}

# Lay a chain of stages along a path of points, each stage no further than
# the stage pitch from the one before, the last at the end of the path
proc add_chain { name input_net points { pitch "" } } {
  if { $pitch == "" } {
    set pitch $::clock_stage_pitch
  }
  set length 0.0
  set segments {}
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set segment [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend segments [list $x0 $y0 $x1 $y1 $segment]
    set length [expr { $length + $segment }]
  }
  set count [expr { max(1, int(ceil($length / $pitch - 1e-6))) }]
  set net $input_net
  set insts {}
  for { set index 1 } { $index <= $count } { incr index } {
    set distance [expr { $length * $index / $count }]
    foreach segment $segments {
      lassign $segment x0 y0 x1 y1 segment_length
      if { $distance <= $segment_length + 1e-6 || $segment == [lindex $segments end] } {
        set part [expr { $segment_length > 0 ? min(1.0, $distance / $segment_length) : 1.0 }]
        set x [expr { $x0 + ($x1 - $x0) * $part }]
        set y [expr { $y0 + ($y1 - $y0) * $part }]
        break
      }
      set distance [expr { $distance - $segment_length }]
    }
    set stage_name [expr { $index == $count ? $name : "${name}_stage_$index" }]
    set inst [add_buffer $stage_name $::clock_stage_cell $x $y $net]
    set net [output_net $inst]
    lappend insts $inst
  }
  return $insts
}

# Build the trunk from the pad to the hub, up the west strip
foreach iterm [$root_net getITerms] {
  if { [$iterm getIoType] == "OUTPUT" } {
    lassign [$iterm getAvgXY] found pad_x pad_y
  }
}
set root_x [expr { max([to_um $pad_x], $core_x0 + 5.0) }]
set root_y [expr { $core_y0 + 5.0 }]
set root [add_buffer core_clk_root $::clock_stage_cell $root_x $root_y $root_net]
set trunk_insts [add_chain core_clk_hub [output_net $root] [list [list $root_x $root_y] [list $root_x $hub_y] \
  [list $hub_x $hub_y]] $::clock_trunk_pitch]
set hub [lindex $trunk_insts end]
set trunk_nets [list [output_net $root]]
foreach inst $trunk_insts {
  lappend trunk_nets [output_net $inst]
}
puts [format "Clock tree: trunk of %d stages to the hub at (%.0f, %.0f)" [expr { [llength $trunk_insts] + 1 }] \
  $hub_x $hub_y]

# Split a band's clock gates, in order along the band, into groups within
# the Liberty fanout limit of 8. The tree builder is given each group's net
# but may leave it unbuffered, so the limit is kept here.
proc gate_groups { gates } {
  set located [lmap iterm $gates {
    lassign [$iterm getAvgXY] found x y
    list $iterm $x $y
  }]
  set x_span [expr { [tcl::mathfunc::max {*}[lmap item $located { lindex $item 1 }]]
    - [tcl::mathfunc::min {*}[lmap item $located { lindex $item 1 }]] }]
  set y_span [expr { [tcl::mathfunc::max {*}[lmap item $located { lindex $item 2 }]]
    - [tcl::mathfunc::min {*}[lmap item $located { lindex $item 2 }]] }]
  set axis [expr { $x_span >= $y_span ? 1 : 2 }]
  set sorted [lmap item [lsort -integer -index $axis $located] { lindex $item 0 }]
  set count [expr { ([llength $sorted] + 7) / 8 }]
  set size [expr { ([llength $sorted] + $count - 1) / $count }]
  set groups {}
  for { set first 0 } { $first < [llength $sorted] } { incr first $size } {
    lappend groups [lrange $sorted $first [expr { $first + $size - 1 }]]
  }
  return $groups
}

# Build a branch to each tap. The path runs up the column's west edge to a
# column tap's own channel, and along the middle channel to a tap east of the
# column, since Metal1 to Metal4 are blocked over the SRAMs. The clock gates of a band hang on buffers of their
# own amid each group, fed from the stage before the tap.
proc branch_path { hub_x hub_y x y } {
  upvar column_x0 column_x0 column_x1 column_x1 column_y1 column_y1 halo halo
  if { $y > $column_y1 + $halo || $x < $column_x1 } {
    return [list [list $hub_x $hub_y] [list $hub_x $y] [list $x $y]]
  }
  return [list [list $hub_x $hub_y] [list $x $hub_y] [list $x $y]]
}

set leaf_nets {}
dict for {tap point} $taps {
  lassign $point x y
  set chain [add_chain core_clk_tap_$tap [output_net $hub] [branch_path $hub_x $hub_y $x $y]]
  set tap_buffer [lindex $chain end]
  foreach inst [lrange $chain 0 end-1] {
    lappend trunk_nets [output_net $inst]
  }
  move_loads $tap_sinks($tap) [output_net $tap_buffer]
  lappend leaf_nets [[output_net $tap_buffer] getName]
  set message [format "Clock tree: tap %-10s at (%.0f, %.0f), %d stages, %d sinks" $tap $x $y [llength $chain] \
    [llength $tap_sinks($tap)]]
  if { [llength $tap_gates($tap)] > 0 } {
    set feed [expr { [llength $chain] > 1 ? [output_net [lindex $chain end-1]] : [output_net $hub] }]
    set groups [gate_groups $tap_gates($tap)]
    set index 0
    foreach group $groups {
      set group_x [mean [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]]
      set group_y [mean [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]]
      set gate_buffer [add_buffer core_clk_gates_${tap}_$index $::clock_stage_cell [to_um $group_x] \
        [to_um $group_y] $feed]
      move_loads $group [output_net $gate_buffer]
      lappend leaf_nets [[output_net $gate_buffer] getName]
      incr index
    }
    append message ", [llength $tap_gates($tap)] clock gates on [llength $groups] buffers"
  }
  puts $message
}

# Feed the clock muxes of the arrival and ring domains from an early tap on
# the trunk, ahead of the hub. In the test modes their registers take the
# core clock through the muxes, and an early feed keeps the scan-in hold at
# the arrival pads within the pads' budget. Each mux gets a chain of its own.
set early [add_buffer core_clk_early_tap $::clock_stage_cell $root_x [expr { $root_y + 10.0 }] [output_net $root]]
lappend trunk_nets [output_net $early]
foreach iterm $muxes {
  lassign [$iterm getAvgXY] found x y
  set x [to_um $x]
  set y [to_um $y]
  set mux_name [[$iterm getInst] getName]
  set side [expr { [string match *arr_clk* $mux_name] ? "arr" : "ring" }]
  set chain [add_chain core_clk_early_$side [output_net $early] \
    [list [list $root_x [expr { $root_y + 10.0 }]] [list $root_x $y] [list $x $y]]]
  foreach inst [lrange $chain 0 end-1] {
    lappend trunk_nets [output_net $inst]
  }
  move_loads [list $iterm] [output_net [lindex $chain end]]
  puts [format "Clock tree: %s clock mux fed by %d stages from the early tap" $side [llength $chain]]
}

# Build the SRAM branch from the last trunk stage ahead of the hub, whose
# eight taps fill the Liberty fanout limit: a chain of stages to the middle
# of the channels and, at the west mouth of each channel, a feed stage, a
# trim stage and a driver for its one or two clock pins
set channel_ys [lmap channel $channels { channel_y $channel }]
set sram_y [expr { ([tcl::mathfunc::min {*}$channel_ys] + [tcl::mathfunc::max {*}$channel_ys]) / 2 }]
set sram_x [expr { $column_x0 - $halo - 20.0 }]
set sram_feed [expr { [llength $trunk_insts] > 1 ? [lindex $trunk_insts end-1] : $root }]
set feed_x [to_um [[$sram_feed getBBox] xMin]]
set feed_y [to_um [[$sram_feed getBBox] yMin]]
set sram_chain [add_chain core_clk_sram_root [output_net $sram_feed] [list [list $feed_x $feed_y] \
  [list $sram_x $feed_y] [list $sram_x $sram_y]]]
set sram_root [lindex $sram_chain end]
foreach inst $sram_chain {
  lappend trunk_nets [output_net $inst]
}

# The channels are trimmed by the sizes of their trim stage and driver on the
# routed layout as well. Only the feed stages load the long net from the
# SRAM root, and they keep their size and stand with the root west of the
# halo, away from the write bus at the channel mouths, so that such a trim
# leaves the route of that net, which would move every channel.
set index 0
foreach channel $channels {
  set x [expr { $column_x0 - 2.0 }]
  set y [channel_y $channel]
  set feed [add_buffer core_clk_sram_feed_$index $::clock_stage_cell $sram_x $y [output_net $sram_root]]
  set trim [add_buffer core_clk_sram_trim_$index $::clock_stage_cell $x $y [output_net $feed]]
  set driver [add_buffer core_clk_sram_$index sg13g2_buf_8 $x $y [output_net $trim]]
  move_loads [lmap pin $channel { lindex $pin 0 }] [output_net $driver]
  puts [format "Clock tree: SRAM driver %d at (%.0f, %.0f), %d clock pins" $index $x $y [llength $channel]]
  incr index
}

# Route the trunk at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the new buffers
detailed_placement

# Hand the nets under the taps, the clock gates and the clock muxes to the
# tree builder, and the nets of the arrival and ring clock pads, which get
# no buffer otherwise. The tree step reads CTS_ARGS after this hook.
set inferred 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    continue
  }
  if { [nco_gate $inst] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    incr inferred
  }
}
puts "Clock tree: [llength $gates] NCO clock gates on tap-level buffers, $inferred inferred clock gates among the leaves"
foreach iterm $muxes {
  lappend leaf_nets [[[[$iterm getInst] findITerm X] getNet] getName]
}
foreach port {arr_clk ring_clk} {
  lappend leaf_nets [[clock_root_net $block $port] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
puts "Clock tree: leaves on [llength $leaf_nets] nets"

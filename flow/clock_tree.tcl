# Core clock trunk

# The core clock enters at the south-west pad. A buffered trunk runs from the
# pad to a hub at the west mouth of the SRAM column and splits there into
# branches of equal depth to five taps: the middle channel of the column, the
# middle of the west strip, the middle of the column's east mouth and the
# middle of the inner edge of each NCO band. The tree builder makes the
# leaves under each tap. The SRAM clock pins hang on a branch of their own,
# which leaves the trunk at the root, ahead of the hub, and ends in one
# buffer at the west mouth of each channel.
set band 150.0
set halo 10.0
set trunk_cell sg13g2_buf_16
set sram_cell sg13g2_buf_8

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

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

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
  } elseif { [string match sg13g2_slgcp_* [$master getName]] } {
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
proc mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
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
set hub_y $column_yc
set taps [dict create \
  west [list [expr { ($core_x0 + $column_x0 - $halo) / 2 }] $column_yc] \
  column [list $column_xc $middle_channel] \
  east_mouth [list [expr { ($column_x1 + $halo + $core_x1 - $band) / 2 }] $column_yc] \
  east [list [expr { $core_x1 - $band - 5.0 }] [expr { ($core_y0 + $core_y1 - $band) / 2 }]] \
  north [list [expr { ($core_x0 + $core_x1) / 2 }] [expr { $core_y1 - $band - 5.0 }]]]

# Give each sink to a tap: the cells of an NCO slot to the band of the slot,
# the rest by where they stand around the column
proc tap_of { iterm } {
  upvar core core column_x0 column_x0 column_x1 column_x1 column_y1 column_y1 halo halo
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
  return column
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

# Build the trunk from the pad to the hub
foreach iterm [$root_net getITerms] {
  if { [$iterm getIoType] == "OUTPUT" } {
    lassign [$iterm getAvgXY] found pad_x pad_y
  }
}
set root [add_buffer core_clk_root $trunk_cell [expr { max([to_um $pad_x], $core_x0 + 5.0) }] \
  [expr { $core_y0 + 5.0 }] $root_net]
set hub [add_buffer core_clk_hub $trunk_cell $hub_x $hub_y [output_net $root]]
set trunk_nets [list [output_net $root] [output_net $hub]]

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

# Build a branch to each tap: a buffer halfway and one at the tap, which
# drives the leaves. The clock gates of a band hang on buffers of their own
# amid each group, so that the gated leaves can be balanced against the rest.
set leaf_nets {}
dict for {tap point} $taps {
  lassign $point x y
  set branch [add_buffer core_clk_branch_$tap $trunk_cell [expr { ($hub_x + $x) / 2 }] \
    [expr { ($hub_y + $y) / 2 }] [output_net $hub]]
  lappend trunk_nets [output_net $branch]
  set tap_buffer [add_buffer core_clk_tap_$tap $trunk_cell $x $y [output_net $branch]]
  move_loads $tap_sinks($tap) [output_net $tap_buffer]
  lappend leaf_nets [[output_net $tap_buffer] getName]
  set message [format "Clock tree: tap %-10s at (%.0f, %.0f), %d sinks" $tap $x $y [llength $tap_sinks($tap)]]
  if { [llength $tap_gates($tap)] > 0 } {
    set groups [gate_groups $tap_gates($tap)]
    set index 0
    foreach group $groups {
      set group_x [mean [lmap iterm $group { lindex [$iterm getAvgXY] 1 }]]
      set group_y [mean [lmap iterm $group { lindex [$iterm getAvgXY] 2 }]]
      set gate_buffer [add_buffer core_clk_gates_${tap}_$index $trunk_cell [to_um $group_x] [to_um $group_y] \
        [output_net $branch]]
      move_loads $group [output_net $gate_buffer]
      lappend leaf_nets [[output_net $gate_buffer] getName]
      incr index
    }
    append message ", [llength $tap_gates($tap)] clock gates on [llength $groups] buffers"
  }
  puts $message
}

# Feed the clock muxes of the arrival and ring domains from the trunk
# itself. Their own trees are deeper than a tap's leaves, and in the test
# modes their registers are clocked with the core's. The arrival mux at the
# west pads hangs on the hub, the ring mux, whose tree spans the south, on
# the root.
foreach iterm $muxes {
  lassign [$iterm getAvgXY] found x y
  if { [to_um $x] < $column_x0 } {
    move_loads [list $iterm] [output_net $hub]
  } else {
    move_loads [list $iterm] [output_net $root]
  }
}

# Build the SRAM branch from the root: a buffer beside the hub and one at
# the west mouth of each channel
set sram_branch [add_buffer core_clk_branch_sram $trunk_cell $hub_x $hub_y [output_net $root]]
lappend trunk_nets [output_net $sram_branch]
set index 0
foreach channel $channels {
  set x [expr { $column_x0 - 2.0 }]
  set y [channel_y $channel]
  set driver [add_buffer core_clk_sram_$index $sram_cell $x $y [output_net $sram_branch]]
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
foreach inst [$block getInsts] {
  if { [string match sg13g2_slgcp_* [[$inst getMaster] getName]] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach iterm $muxes {
  lappend leaf_nets [[[[$iterm getInst] findITerm X] getNet] getName]
}
foreach port {arr_clk ring_clk} {
  lappend leaf_nets [[clock_root_net $block $port] getName]
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $leaf_nets]]
puts "Clock tree: leaves on [llength $leaf_nets] nets"

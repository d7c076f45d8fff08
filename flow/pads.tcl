# Pad ring

# Read the pad plan: each row gives a side, a site (west to east on the north and south sides, south
# to north on the west and east sides), the pad instance, its cell and its port or supply
set plan_rows {}
set plan [open $::env(PAD_PLAN)]
foreach line [split [read $plan] "\n"] {
  if { [string match "#*" $line] || [string trim $line] == "" || [string match "side\t*" $line] } {
    continue
  }
  lappend plan_rows [split $line "\t"]
}
close $plan
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set sites($row) [lrepeat 20 -]
}
set side_rows {W IO_WEST E IO_EAST N IO_NORTH S IO_SOUTH}
foreach plan_row $plan_rows {
  lassign $plan_row side site instance cell port
  if { ![dict exists $side_rows $side] || $site < 0 || $site > 19 } {
    utl::error FLW 305 "Pad plan row '$plan_row' names no site of the ring."
  }
  set row [dict get $side_rows $side]
  if { [lindex $sites($row) $site] != "-" } {
    utl::error FLW 306 "Pad plan gives site $site of side $side twice."
  }
  lset sites($row) $site [list $instance $cell $port]
}
puts "Pad ring: [llength $plan_rows] pads in the plan [file tail $::env(PAD_PLAN)]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the port that a signal pad serves, or the supply of a supply pad
proc pad_port { inst } {
  set iterm [$inst findITerm pad]
  if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
    foreach bterm [[$iterm getNet] getBTerms] {
      return [$bterm getName]
    }
  }
  return [dict get {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS} \
    [[$inst getMaster] getName]]
}

# Connect the pad ring supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# Make the pad rows inside the seal ring and bond pads
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
set pad_depth $::env(IO_LENGTH)
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Place each pad in the middle of its site, on the 1 um filler grid
set die [$block getDieArea]
set die_side [expr { double([$die dx]) / $dbu }]
set row_start [expr { $io_offset + $pad_depth }]
set row_length [expr { $die_side - 2 * $row_start }]
set site_pitch [expr { $row_length / 20.0 }]
set pad_width 80.0
if { $site_pitch < $pad_width + 1.0 } {
  utl::error FLW 303 "A pad row of $row_length um leaves no room for fillers between 20 pads."
}
set placed_pads 0
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  set index 0
  foreach entry $sites($row) {
    if { $entry != "-" } {
      lassign $entry instance cell port
      set pad [$block findInst $instance]
      if { $pad == "NULL" || ![[$pad getMaster] isPad] } {
        utl::error FLW 302 "No pad cell $instance in the netlist."
      }
      if { [[$pad getMaster] getName] != $cell } {
        utl::error FLW 307 "Pad $instance is a [[$pad getMaster] getName] in the netlist and a $cell in the pad plan."
      }
      if { [pad_port $pad] != $port } {
        utl::error FLW 301 "Pad $instance serves [pad_port $pad] in the netlist and $port in the pad plan."
      }
      set center [expr { $row_start + ($index + 0.5) * $site_pitch }]
      set left [expr { round($center - $pad_width / 2) }]
      place_pad -row $row -location $left $instance
      incr placed_pads
    }
    incr index
  }
}
set netlist_pads 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    incr netlist_pads
  }
}
if { $netlist_pads != $placed_pads } {
  utl::error FLW 308 "The netlist has $netlist_pads pad cells and the pad plan places $placed_pads."
}
puts "Pad ring: $placed_pads pads on a site pitch of [format %.2f $site_pitch] um"

# Fill the corners and the gaps between pads
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Add a bond pad outside each pad, with the port on it
set bond_y [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]
set pad_cells {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_cells -offset "5.0 $bond_y"

remove_io_rows

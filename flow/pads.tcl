# Pad ring

# Each side has 20 sites, listed west to east (north, south) or south to north
# (west, east). An entry is a port or a supply pad instance, "-" an empty site.
set west_sites {
  arr_data[0] arr_data[1] arr_data[2] arr_data[3]
  arr_data[4] arr_data[5] arr_data[6] arr_data[7]
  u_pad_w_vdd arr_clk u_pad_w_vss arr_valid
  arr_data[8] arr_data[9] arr_data[10] arr_data[11]
  arr_data[12] arr_data[13] arr_data[14] arr_data[15]
}
set east_sites {
  play_clk[0] play_clk[1] play_clk[2] play_clk[3] u_pad_e_iovdd
  play_clk[4] play_clk[5] play_clk[6] play_clk[7] u_pad_e_vdd
  u_pad_e_vss play_clk[8] play_clk[9] play_clk[10] play_clk[11]
  u_pad_e_iovss play_clk[12] play_clk[13] play_clk[14] play_clk[15]
}
set north_sites {
  play_clk[31] play_clk[30] play_clk[29] play_clk[28] u_pad_n_iovss
  play_clk[27] play_clk[26] play_clk[25] play_clk[24] u_pad_n_vss
  u_pad_n_vdd play_clk[23] play_clk[22] play_clk[21] play_clk[20]
  u_pad_n_iovdd play_clk[19] play_clk[18] play_clk[17] play_clk[16]
}
set south_sites {
  core_clk u_pad_s_vss u_pad_s_vdd core_rst_n ring_clk
  ring_in u_pad_s_iovdd_0 ring_out u_pad_s_iovss_0 irq
  u_pad_s_iovdd_1 test_mode u_pad_s_iovss_1 scan_en -
  - - - - -
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the pad cell of a port, or a supply pad by its name
proc find_pad { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm != "NULL" } {
    foreach iterm [[$bterm getNet] getITerms] {
      if { [[[$iterm getInst] getMaster] isPad] } {
        return [$iterm getInst]
      }
    }
    utl::error FLW 301 "Port $name reaches no pad cell."
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" || ![[$inst getMaster] isPad] } {
    utl::error FLW 302 "No pad cell $name in the netlist."
  }
  return $inst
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
foreach {row sites} [list IO_WEST $west_sites IO_EAST $east_sites \
  IO_NORTH $north_sites IO_SOUTH $south_sites] {
  if { [llength $sites] != 20 } {
    utl::error FLW 304 "$row lists [llength $sites] sites, not 20."
  }
  set index 0
  foreach name $sites {
    if { $name != "-" } {
      set pad [find_pad $block $name]
      set center [expr { $row_start + ($index + 0.5) * $site_pitch }]
      set left [expr { round($center - $pad_width / 2) }]
      place_pad -row $row -location $left [$pad getName]
      incr placed_pads
    }
    incr index
  }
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

# SRAM placement

# The window SRAMs stand in one column as four facing pairs. The lower SRAM of
# each pair is mirrored (MX) so that both pin edges face the channel between
# them, where the read registers and the first tree levels are placed. The
# loop SRAM sits north of the column with its pins up, towards the loop
# engine under the north NCO band.
# The channels are 200 um rather than 100 um, because the read data runs
# along them to the tree and 100 um channels overflowed global routing.
set halo 10.0
set channel 200.0
set nco_band 150.0
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the SRAMs into window and loop memories
set window_srams {}
set loop_srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $sram_master } {
    continue
  }
  if { [regexp -nocase {(^|[._/])(u_)?(ls|loop)[^._/]*[._/]} [$inst getName]] } {
    lappend loop_srams [$inst getName]
  } else {
    lappend window_srams [$inst getName]
  }
}
set window_srams [lsort -dictionary $window_srams]
if { [llength $window_srams] != 8 || [llength $loop_srams] != 1 } {
  utl::error FLW 311 "Expected 8 window SRAMs and 1 loop SRAM, found\
    [llength $window_srams] and [llength $loop_srams]."
}

# Derive the column from the core
set core [$block getCoreArea]
set core_x [expr { double([$core xMin]) / $dbu }]
set core_y [expr { double([$core yMin]) / $dbu }]
set core_width [expr { double([$core dx]) / $dbu }]
set core_height [expr { double([$core dy]) / $dbu }]
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr { double([$master getWidth]) / $dbu }]
set sram_height [expr { double([$master getHeight]) / $dbu }]
set pair_height [expr { 2 * $sram_height + $channel }]
set column_height [expr { 4 * $pair_height + 3 * 2 * $halo }]
set stack_height [expr { $column_height + 2 * $halo + $sram_height }]

# Centre the column between the west edge and the east NCO band, and the
# stack between the south edge and the north NCO band
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set column_x [expr { $core_x + ($core_width - $nco_band - $sram_width) / 2 }]
set column_y [expr { $core_y + ($core_height - $nco_band - $stack_height) / 2 }]
set column_x [expr { $core_x + round(($column_x - $core_x) / $site_width) * $site_width }]
set column_y [expr { $core_y + round(($column_y - $core_y) / $row_height) * $row_height }]
if { $column_y < $core_y + $halo || $column_x < $core_x + $halo } {
  utl::error FLW 312 "The SRAM column does not fit the core."
}

proc place_sram { name x y orientation } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "SRAM %s at (%.2f, %.2f) %s" $name [expr { double([$box xMin]) / $dbu }] \
    [expr { double([$box yMin]) / $dbu }] $orientation]
}

# Place the four pairs from south to north
for { set pair 0 } { $pair < 4 } { incr pair } {
  set lower_y [expr { $column_y + $pair * ($pair_height + 2 * $halo) }]
  set upper_y [expr { $lower_y + $sram_height + $channel }]
  place_sram [lindex $window_srams [expr { 2 * $pair }]] $column_x $lower_y MX
  place_sram [lindex $window_srams [expr { 2 * $pair + 1 }]] $column_x $upper_y R0
}

# Place the loop SRAM on top of the column, halo to halo
set loop_y [expr { $column_y + $column_height + 2 * $halo }]
place_sram [lindex $loop_srams 0] $column_x $loop_y MX

# Keep standard cells out of the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

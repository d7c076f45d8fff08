# Chip outline

# The core is square and starts at 52% utilization. The SRAMs count with a
# 10 um halo on every side, and each flop counts at the area of its scan
# twin, since the swap to scan flops follows right after the floorplan. A tie
# cell counts once for every pin it drives, as the floorplan step gives each
# pin a tie cell of its own.
set utilization 0.52
set macro_halo 10.0

# The core ring needs this much room between the core and the pad cells.
set ring_space 40.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area_um2 { master dbu } {
  return [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isPad] } {
    continue
  }
  if { [$master isBlock] } {
    set width [expr { double([$master getWidth]) / $dbu + 2 * $macro_halo }]
    set height [expr { double([$master getHeight]) / $dbu + 2 * $macro_halo }]
    set macro_area [expr { $macro_area + $width * $height }]
    incr macro_count
    continue
  }
  set scan_name [regsub {^sg13g2_df} [$master getName] {sg13g2_sdf}]
  set scan_master [$db findMaster $scan_name]
  if { $scan_name != [$master getName] && $scan_master != "NULL" } {
    set master $scan_master
  }
  set copies 1
  if { [regexp {^sg13g2_tie(hi|lo)$} [$master getName]] } {
    set copies 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$iterm getIoType] == "OUTPUT" } {
        set copies [expr { [llength [$net getITerms]] - 1 }]
      }
    }
    set copies [expr { max(1, $copies) }]
  }
  set cell_area [expr { $cell_area + $copies * [master_area_um2 $master $dbu] }]
  incr cell_count $copies
}

# Size the core on the site and row grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set side [expr { sqrt(($cell_area + $macro_area) / $utilization) }]
set core_width [expr { ceil($side / $site_width - 1e-6) * $site_width }]
set core_height [expr { ceil($side / $row_height - 1e-6) * $row_height }]

# Add the pad ring, bond pads and seal ring
set pad_depth [expr { double($::env(IO_LENGTH)) }]
set io_offset [expr { double($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)) }]
set core_offset [expr { $io_offset + $pad_depth + $ring_space }]
set die_side [expr { ceil(max($core_width, $core_height) + 2 * $core_offset) }]

# Keep room for 20 pads and a filler beside each one
set pad_width 80.0
set pad_row_min [expr { 20 * $pad_width + 21 * 1.0 + 2 * ($io_offset + $pad_depth) }]
if { $die_side < $pad_row_min } {
  set die_side [expr { ceil($pad_row_min) }]
  set core_offset [expr { ($die_side - max($core_width, $core_height)) / 2 }]
}

# Place the core on the site grid
set core_x [expr { ceil($core_offset / $site_width) * $site_width }]
set core_y [expr { ceil($core_offset / $row_height) * $row_height }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x $core_y \
  [expr { $core_x + $core_width }] [expr { $core_y + $core_height }]]

puts [format "Outline: %d cells %.0f um2 (as scan flops), %d macros %.0f um2 with halos" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "Outline: core %.2f x %.2f um at %.1f%%, die %.0f um" $core_width $core_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }] $die_side]

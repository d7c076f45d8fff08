# Chip outline

# The outline was fixed at RTL freeze (commit 191ddaa) and no longer follows
# the netlist, so that an ECO or a new tool version cannot move the die. The
# origin is the one that the sizing below gave at the freeze.
set frozen_core_x 360.000
set frozen_core_y 362.880
set frozen_core_width 1717.92
set frozen_core_height 1719.90
set frozen_die_side 2440.0

# Take the utilization target and tolerance from the floorplan check, which
# holds the placed layout to them
set check_script [file join [file dirname [info script]] .. scripts check_floorplan.tcl]
set check_file [open $check_script]
set check_text [read $check_file]
close $check_file
foreach name {utilization_target utilization_tolerance} {
  if { ![regexp -line "^set $name (\[0-9.\]+)$" $check_text -> value] } {
    error "Outline: no $name in $check_script"
  }
  set $name $value
}
set utilization [expr { $utilization_target / 100.0 }]

# The SRAMs count with a 10 um halo on every side, and each flop counts at
# the area of its scan twin, since the swap to scan flops follows right after
# the floorplan. A tie cell counts once for every pin it drives, as the
# floorplan step gives each pin a tie cell of its own.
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
set area [expr { $cell_area + $macro_area }]

# Size a square core from the netlist on the site and row grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set side [expr { sqrt($area / $utilization) }]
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
set core_x [expr { ceil($core_offset / $site_width) * $site_width }]
set core_y [expr { ceil($core_offset / $row_height) * $row_height }]

# Compare the netlist with the frozen outline
set frozen_area [expr { $frozen_core_width * $frozen_core_height }]
set frozen_utilization [expr { 100.0 * $area / $frozen_area }]
puts [format "Outline: %d cells %.0f um2 (as scan flops), %d macros %.0f um2 with halos" \
  $cell_count $cell_area $macro_count $macro_area]
puts [format "Outline: derived core %.2f x %.2f um at (%.2f, %.2f), die %.0f um" \
  $core_width $core_height $core_x $core_y $die_side]
puts [format "Outline: frozen  core %.2f x %.2f um at (%.2f, %.2f), die %.0f um" \
  $frozen_core_width $frozen_core_height $frozen_core_x $frozen_core_y $frozen_die_side]
puts [format "Outline: netlist at %.1f%% of the frozen core (target %.1f%% within %.1f point)" \
  $frozen_utilization $utilization_target $utilization_tolerance]

# Stop the flow on a netlist that no longer fits the frozen core
if { $frozen_utilization > $utilization_target + $utilization_tolerance } {
  error [format "Outline: netlist at %.1f%% of the frozen core, more than %.1f point over %.1f%%" \
    $frozen_utilization $utilization_tolerance $utilization_target]
}

# Check that the frozen core lies on the site grid and inside the pad ring
foreach { length step what } [list $frozen_core_x $site_width "core left edge" \
  $frozen_core_width $site_width "core width" $frozen_core_y $row_height "core bottom edge" \
  $frozen_core_height $row_height "core height"] {
  if { abs($length / $step - round($length / $step)) > 1e-6 } {
    error [format "Outline: frozen %s %.3f um is off the %.2f um grid" $what $length $step]
  }
}
set ring_inside [expr { $io_offset + $pad_depth }]
if { min($frozen_core_x, $frozen_core_y) < $ring_inside
  || max($frozen_core_x + $frozen_core_width, $frozen_core_y + $frozen_core_height)
    > $frozen_die_side - $ring_inside } {
  error [format "Outline: frozen core reaches into the pad ring, %.0f um inside the die edge" $ring_inside]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $frozen_die_side $frozen_die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $frozen_core_x $frozen_core_y \
  [expr { $frozen_core_x + $frozen_core_width }] [expr { $frozen_core_y + $frozen_core_height }]]

# Keep the stagger's delay cells in front of the output pads. Their delay is designed, so the
# floorplan's unbuffering and later repair must neither remove nor resize them.
set stagger_cells [get_cells -quiet u_stagger_*]
if { [llength $stagger_cells] > 0 } {
  set_dont_touch $stagger_cells
}
puts "Outline: [llength $stagger_cells] stagger delay cells kept"

# Pad swap case

# Swap the core clock pad with the playout clock 0 pad of a layout, which
# moves core_clk to the east side and play_clk[0] to the south
source [file join [file dirname [info script]] .. .. .. scripts session.tcl]
puts "Pad swap case: reading $::env(CASE_INPUT)"
read_layout [file normalize $::env(CASE_INPUT)]
set block [ord::get_db_block]

# Exchange places and orientations
set first [$block findInst u_pad_core_clk]
set second [$block findInst u_pad_play_clk_0]
set first_place [concat [$first getLocation] [$first getOrient]]
set second_place [concat [$second getLocation] [$second getOrient]]
foreach { inst place } [list $first $second_place $second $first_place] {
  lassign $place x y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

puts "Pad swap case: writing $::env(CASE_OUTPUT)"
write_def $::env(CASE_OUTPUT)

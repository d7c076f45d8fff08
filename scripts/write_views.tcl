# Hand-off views of one corner and mode

set corners {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C slowest 1}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C slowest 0}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C slowest 0}
}
set design acr_chip
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist

proc fail_now { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name {VIEW_CORNER VIEW_MODE VIEW_DIR LAYOUT_DB LAYOUT_SDC} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail_now "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if { ![dict exists $corners $corner] } {
  fail_now "unknown corner $corner"
}
set views [dict get $corners $corner]
set slowest [dict get $views slowest]
set out_dir [file normalize $::env(VIEW_DIR)]
set kit $::env(PDK_ROOT)/ihp-sg13g2
file mkdir $out_dir

# Read the corner's libraries, the final database and the mode's constraints
puts "Views, $corner $mode: reading the libraries"
read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $views stdcell].lib
read_liberty $kit/libs.ref/sg13g2_io/lib/sg13g2_io_[dict get $views io].lib
read_liberty $kit/libs.ref/sg13g2_sram/lib/${sram_master}_[dict get $views sram].lib
puts "Views, $corner $mode: reading $::env(LAYOUT_DB)"
read_db $::env(LAYOUT_DB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Write the mode's constraints once, from the slow corner
if { $slowest } {
  write_sdc $out_dir/${design}_$mode.sdc
}

# Write the corner-free views once, from the slow corner
if { $slowest && $mode == "func" } {
  puts "Views: writing the abstract and the netlist"
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { ![llength [get_lib_cells -quiet [$master getName]]] } {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/$design.v
}

# Extract the wires and write the functional timing model. The kit's extraction rules have a
# single corner, and its minimum and maximum rules derived from Magic are marked as untried, so
# every corner's SPEF comes from the same rules. The clocks' source latency stays out of the
# model, since the board's clock arrives at the pad.
if { $mode == "func" } {
  set rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  puts "Views, $corner: extracting with [file tail $rules]"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/${design}_$corner.spef
  read_spef $out_dir/${design}_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  puts "Views, $corner: writing the timing model"
  write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
}
puts "Views, $corner $mode: done"

# Hold miss case

# Run the flow's hold repair on two flops whose capture clock comes late
# through delay cells, at a period that leaves the path under 1 ns of setup
# slack, so that no hold cell may go on it and the miss must stop the flow
set case_dir [file dirname [file normalize [info script]]]
set project [file normalize [file join $case_dir .. .. ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set out_dir $::env(CASE_DIR)
file mkdir $out_dir

# Read the cells and the netlist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $kit_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_verilog $case_dir/hold_case.v
link_design hold_case
read_sdc $case_dir/hold_case.sdc

# Place the cells in a small core
initialize_floorplan -die_area {0 0 60 60} -core_area {10 10 50 50} -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2
global_placement -density 0.3
detailed_placement
source $platform/setRC.tcl
estimate_parasitics -placement

# Time the path and repair hold as the flow does
set hold_path [lindex [find_timing_paths -path_delay min -to u_capture/D] 0]
set setup_path [lindex [find_timing_paths -path_delay max -to u_capture/D] 0]
puts [format "Hold miss case: hold slack %.3f ns, setup slack %.3f ns at u_capture/D" \
  [get_property $hold_path slack] [get_property $setup_path slack]]
source $project/flow/clock_balance.tcl
repair_hold 0.05 0.0 $out_dir/hold_cells.rpt
puts "Hold miss case: the repair returned"

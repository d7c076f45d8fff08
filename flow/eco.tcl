# Timing ECO on the routed layout

# Repairs the last setup and hold misses of the routed layout on extracted
# wires, with an incremental route, and writes the result as the routed
# stage of a flow variant of its own, from which the finishing stages
# follow. ECO_FROM names the results folder of the routed layout.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_change.tcl]

# Read the routed layout
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM)/5_route.odb
read_sdc $::env(ECO_FROM)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
set wires $::env(RESULTS_DIR)/eco_wires.spef

# Time it on extracted wires
extract_wires $wires
puts "ECO: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold, and route the change
remove_fillers
set before [layout_state]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
route_change $before
filler_placement $::env(FILL_CELLS)
check_placement

# Time the result
extract_wires $wires
puts "ECO: after"
report_worst_slack -max
report_worst_slack -min
report_tns

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

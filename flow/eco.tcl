# Timing ECO on the routed layout

# Repairs the last setup and hold misses of the routed layout on extracted
# wires, with an incremental route, and writes the result as the routed
# stage of a flow variant of its own, from which the finishing stages
# follow. ECO_FROM names the results folder of the routed layout.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_change.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# Note worst slack and total negative slack on setup and hold
proc timing_figures { } {
  return [list [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
}

proc timing_line { when figures } {
  lassign $figures setup setup_tns hold hold_tns
  return [format "ECO: %-6s setup %.3f ns (TNS %.3f ns), hold %.3f ns (TNS %.3f ns) on extracted wires" \
    $when $setup $setup_tns $hold $hold_tns]
}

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
set before_figures [timing_figures]
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup, then hold, and route the change
remove_fillers
set before [layout_state]
set wires_before [wire_state]
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) $::env(REPORTS_DIR)/hold_cells.rpt
set rerouted [route_change $before]
set changes [layout_changes $before]
set rewired [wire_changes $wires_before [wire_state]]
filler_placement $::env(FILL_CELLS)
check_placement

# Time the result
extract_wires $wires
set after_figures [timing_figures]
report_worst_slack -max
report_worst_slack -min
report_tns

# Write what the ECO changed, also into the log
set summary [list [timing_line before $before_figures]]
lassign $before_figures setup setup_tns hold
if { $setup >= $::env(ECO_SETUP_MARGIN) && $hold >= $::env(ECO_HOLD_MARGIN) } {
  lappend summary [format "ECO: nothing to repair, setup and hold slack above their margins (%.2f and %.2f ns)" \
    $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)]
}
lappend summary [format "ECO: %d cells added, %d removed, %d resized, %d moved" \
  [dict get $changes added] [dict get $changes removed] [dict get $changes resized] [dict get $changes moved]]
lappend summary [format "ECO: %d nets routed again, %d nets on other wires than before" $rerouted $rewired]
lappend summary [timing_line after $after_figures]
set report [open $::env(REPORTS_DIR)/eco.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ECO 1: ring access to the loop SRAM

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow route_change.tcl]

# Read the signed-off layout and the nets that the edit starts from
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FROM)/5_route.odb
read_sdc $::env(ECO_FROM)/5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set plan_file [open $::env(ECO_PLAN)]
set plan [read $plan_file]
close $plan_file
set block [ord::get_db_block]
set ::block $block

proc existing_net { name } {
  set net [$::block findNet $name]
  if { $net == "NULL" } {
    error "ECO: net $name of the plan is not in the layout"
  }
  return $net
}

proc existing_inst { name } {
  set inst [$::block findInst $name]
  if { $inst == "NULL" } {
    error "ECO: instance $name of the plan is not in the layout"
  }
  return $inst
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Place a new instance on the driver of its main input; legalization then moves it to the
# nearest free site
proc add_gate { master name place pins } {
  set cell [[ord::get_db] findMaster $master]
  if { $cell == "NULL" } {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation [lindex $place 0] [lindex $place 1]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc add_net { name } {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Move the loads of a net to another net, all but the new gate that takes the old net
proc move_loads { from to keep } {
  set moved 0
  foreach iterm [input_loads $from] {
    if { [$iterm getInst] == $keep } {
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

set ::added {}
remove_fillers
set before [layout_state]
set wires_before [wire_state]
global_route -start_incremental

# Note the layout's timing before the edit
extract_wires $::env(RESULTS_DIR)/eco_wires.spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Add the ring_waited flop beside the ring request's gate
set request_gate [existing_inst [dict get $plan request_slot_driver]]
set flop_place [center $request_gate]
set waited [add_net "u_core.u_loop_engine.ring_waited"]
set waited_next [add_net eco1_net_ring_waited_next]
set flop [add_gate sg13g2_sdfrbpq_1 "u_core.u_loop_engine.ring_waited\$_DFFE_PN0P_" $flop_place \
  [list Q $waited D $waited_next]]

# Hold back initialisations: !init_start becomes !init_start | ring_waited. Every input of its OR
# gate is late, so a wider OR of the same inputs and ring_waited takes over the gate's loads, and
# the old gate keeps !init_start for the request's slot below.
set init_net [existing_net [dict get $plan init_start]]
set init_driver [existing_inst [dict get $plan init_start_driver]]
set init_master [[$init_driver getMaster] getName]
if { ![regexp {^sg13g2_or([23])_[0-9]+$} $init_master -> width] } {
  error "ECO: !init_start comes from $init_master, not from an OR gate"
}
set init_pins [list]
foreach pin [lrange {A B C} 0 [expr { $width - 1 }]] {
  lappend init_pins $pin [[$init_driver findITerm $pin] getNet]
}
lappend init_pins [lindex {- - C D} $width] $waited
set init_new [add_net eco1_net_init_start_n]
set init_place [center $init_driver]
set gate [add_gate sg13g2_or[expr { $width + 1 }]_1 eco1_init_hold $init_place \
  [concat $init_pins [list X $init_new]]]
puts "ECO: [move_loads $init_net $init_new $gate] loads of [$init_net getName] moved to [$init_new getName]"

# Hold back holdover reads: hold_start becomes hold_start & !ring_waited, gated on the input of its
# AND gate that has the most setup slack
set hold_driver [existing_inst [dict get $plan hold_start_driver]]
if { ![regexp {^sg13g2_and[234]_[0-9]+$} [[$hold_driver getMaster] getName]] } {
  error "ECO: hold_start comes from [[$hold_driver getMaster] getName], not from an AND gate"
}
set hold_pin ""
foreach iterm [$hold_driver getITerms] {
  if { [$iterm getIoType] != "INPUT" || [$iterm getNet] == "NULL" || [[$iterm getNet] isSpecial] } {
    continue
  }
  set slack [get_property [get_pins [$hold_driver getName]/[[$iterm getMTerm] getName]] slack_max]
  if { $hold_pin == "" || $slack > $hold_slack } {
    set hold_pin $iterm
    set hold_slack $slack
  }
}
set hold_input [$hold_pin getNet]
set hold_new [add_net eco1_net_hold_input]
add_gate sg13g2_nor2b_1 eco1_hold_hold [center $hold_driver] [list A $waited B_N $hold_input Y $hold_new]
$hold_pin disconnect
$hold_pin connect $hold_new
puts [format "ECO: hold_start gated on [$hold_driver getName]/[[$hold_pin getMTerm] getName], %.3f ns of setup slack" \
  $hold_slack]

# Give a waited request the slot that an initialisation would take: the request's gate takes
# slot_after_init | (ring_waited & init_start) instead of slot_after_init. The gate that takes
# init_start sits by its driver, whose slot path is the arbitration's longest.
set slot_net [existing_net [dict get $plan slot_after_init]]
set init_waited [add_net eco1_net_init_waited]
set slot_new [add_net eco1_net_slot_after_init]
add_gate sg13g2_nor2b_2 eco1_init_waited $init_place [list A $init_net B_N $waited Y $init_waited]
add_gate sg13g2_or2_1 eco1_slot_after_init $flop_place [list A $slot_net B $init_waited X $slot_new]
set request_pin [$request_gate findITerm [dict get $plan request_slot_pin]]
if { [[$request_pin getNet] getName] != [$slot_net getName] } {
  error "ECO: [$request_gate getName]/[dict get $plan request_slot_pin] is not on [$slot_net getName]"
}
$request_pin disconnect
$request_pin connect $slot_new

# Select the ring's address and data in the slot too: !no_job becomes
# !no_job & !(ring_waited & slot)
set no_job_net [existing_net [dict get $plan no_job]]
set waited_slot [add_net eco1_net_waited_slot]
set no_job_new [add_net eco1_net_no_job_n]
add_gate sg13g2_and2_2 eco1_waited_slot $flop_place [list A $waited B $slot_new X $waited_slot]
set gate [add_gate sg13g2_nor2b_2 eco1_no_job [center [existing_inst [dict get $plan no_job_driver]]] \
  [list A $waited_slot B_N $no_job_net Y $no_job_new]]
puts "ECO: [move_loads $no_job_net $no_job_new $gate] loads of [$no_job_net getName] moved to [$no_job_new getName]"

# Set ring_waited in p2 while the request is refused; clear it on the grant or when the request falls
set phase_net ""
foreach name [dict get $plan phase_2] {
  set net [existing_net $name]
  set driver [[$net getFirstOutput] getInst]
  if { $phase_net == "" || [distance [center $driver] $flop_place] < $phase_distance } {
    set phase_net $net
    set phase_distance [distance [center $driver] $flop_place]
  }
}
set grant_net [existing_net [dict get $plan ring_grant]]
set request_net [existing_net [dict get $plan ring_req]]
set waited_keep [add_net eco1_net_ring_waited_keep]
add_gate sg13g2_o21ai_1 eco1_waited_keep $flop_place \
  [list A1 $phase_net A2 $waited B1 $grant_net Y $waited_keep]
add_gate sg13g2_nor2_1 eco1_waited_next $flop_place [list A $request_net B $waited_keep Y $waited_next]

# Join the flop's clock, scan enable and reset to the nearest driver with 7 loads or fewer, among
# those of the arbitration's flops: for the clock, an ungated leaf on the same tap
proc nearest_net { candidates place pin_filter } {
  set best ""
  foreach net $candidates {
    set loads [llength [input_loads $net]]
    if { $loads > 7 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set far [distance [center [$driver getInst]] $place]
    if { $best == "" || $far < $best_distance } {
      set best $net
      set best_distance $far
    }
  }
  if { $best == "" } {
    error "ECO: no $pin_filter net with 7 loads or fewer"
  }
  return $best
}

set leaf [[[existing_inst "u_core.u_loop_engine.job_state\[0\]\$_DFFE_PN0P_"] findITerm CLK] getNet]
if { ![regexp {^clknet_leaf_[0-9]+_(.*)$} [$leaf getName] -> tap] } {
  error "ECO: the arbitration flops' clock [$leaf getName] is not a leaf of the tree"
}
set clock_nets {}
set scan_nets [dict create]
set reset_nets [dict create]
foreach net [$block getNets] {
  if { [string match "clknet_leaf_*_$tap" [$net getName]] } {
    lappend clock_nets $net
  }
}
foreach inst [$block getInsts] {
  if { $inst == $flop || ![string match "u_core.u_loop_engine.*" [$inst getName]] || [$inst findITerm SCE] == "NULL" } {
    continue
  }
  dict set scan_nets [[[$inst findITerm SCE] getNet] getName] [[$inst findITerm SCE] getNet]
  dict set reset_nets [[[$inst findITerm RESET_B] getNet] getName] [[$inst findITerm RESET_B] getNet]
}
set clock_net [nearest_net $clock_nets $flop_place clock]
set scan_net [nearest_net [dict values $scan_nets] $flop_place "scan enable"]
set reset_net [nearest_net [dict values $reset_nets] $flop_place reset]
[$flop findITerm CLK] connect $clock_net
[$flop findITerm SCE] connect $scan_net
[$flop findITerm RESET_B] connect $reset_net
foreach { what net } [list clock $clock_net "scan enable" $scan_net reset $reset_net] {
  puts "ECO: $what [$net getName], [llength [input_loads $net]] loads with the new flop"
}

# Stitch the flop into the chain before the nearest loop engine scan flop
set next_flop ""
foreach inst [$block getInsts] {
  if { $inst == $flop || ![string match "u_core.u_loop_engine.*" [$inst getName]] } {
    continue
  }
  set scan_in [$inst findITerm SCD]
  if { $scan_in == "NULL" || [$scan_in getNet] == "NULL" } {
    continue
  }
  set source [[$scan_in getNet] getFirstOutput]
  if { $source == "NULL" || [[$source getInst] findITerm SCD] == "NULL" } {
    continue
  }
  set far [distance [center $inst] $flop_place]
  if { $next_flop == "" || $far < $next_distance } {
    set next_flop $inst
    set next_distance $far
  }
}
set scan_in [$next_flop findITerm SCD]
set chain_net [$scan_in getNet]
[$flop findITerm SCD] connect $chain_net
$scan_in disconnect
$scan_in connect $waited
puts "ECO: stitched between [[[$chain_net getFirstOutput] getInst] getName] and [$next_flop getName]"

# Remove the gates that the edit left without loads
set removed 0
foreach net [list $init_net $hold_input $slot_net $no_job_net] {
  if { [llength [input_loads $net]] == 0 } {
    set driver [$net getFirstOutput]
    puts "ECO: [[$driver getInst] getName] has no loads left and is removed"
    odb::dbInst_destroy [$driver getInst]
    incr removed
  }
}

# Place the new cells in free sites, with every start cell locked
global_connect
set status [dict create]
foreach inst [$block getInsts] {
  if { [lsearch -exact $::added $inst] < 0 } {
    dict set status [$inst getName] [$inst getPlacementStatus]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}
set rerouted [route_change $before]
dict for { name placement } $status {
  [$block findInst $name] setPlacementStatus $placement
}
set changes [layout_changes $before]
set rewired [wire_changes $wires_before [wire_state]]
filler_placement $::env(FILL_CELLS)
check_placement

# Note the timing after the edit
extract_wires $::env(RESULTS_DIR)/eco_wires.spef
set summary [list \
  [format "ECO 1: %d cells added, %d removed, %d resized, %d moved" [dict get $changes added] \
    [dict get $changes removed] [dict get $changes resized] [dict get $changes moved]] \
  [format "ECO 1: %d nets routed again, %d nets on other wires than before" $rerouted $rewired] \
  [format "ECO 1: setup %.3f ns before, %.3f ns after; hold %.3f ns before, %.3f ns after, on extracted wires" \
    $setup_before [worst_slack -max] $hold_before [worst_slack -min]]]
foreach inst $::added {
  lappend summary "ECO 1: added [[$inst getMaster] getName] [$inst getName] at [$inst getLocation]"
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -digits 3
set report [open $::env(REPORTS_DIR)/ring_access.rpt w]
foreach line $summary {
  puts $line
  puts $report $line
}
close $report

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
write_verilog $::env(RESULTS_DIR)/5_route.v

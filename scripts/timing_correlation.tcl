# Timing correlation session

set corner $::env(CORRELATION_CORNER)
set flow_corner $::env(CORRELATION_FLOW_CORNER)
set results [open $::env(CORRELATION_RESULTS) w]

proc fail { message } {
  puts "Correlation: $message"
  exit 1
}

proc require { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

# Read the corner's views and the layout
define_corners $flow_corner
foreach lib [require CORRELATION_LIBS] {
  if { ![file readable $lib] } {
    fail "no Liberty file $lib"
  }
  read_liberty -corner $flow_corner $lib
}
set database [require CORRELATION_DB]
if { ![file readable $database] } {
  fail "no layout database $database"
}
read_db $database

# Read the constraints as sign-off does
# Sign-off sources each SDC from the project's root with its mode, corner and
# role in the environment, and propagates every real clock afterwards. The
# merged set of the flow is func.sdc with the test controls left free.
set mode $::env(CORRELATION_MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $::env(CORRELATION_ROLE)
if { $::env(CORRELATION_MERGED) == 1 } {
  set ::env(TEST_CONTROLS_FREE) 1
} else {
  unset -nocomplain ::env(TEST_CONTROLS_FREE)
}
set ::clock_tree_built 1
set sdc [require CORRELATION_SDC]
if { [catch { uplevel #0 [list source $sdc] } message] } {
  fail "$sdc: $message"
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Extract the wires as the flow does after routing
proc flow_wires { } {
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(CORRELATION_ROUTE_CHANGE)
  extract_wires $::env(CORRELATION_WORK)/flow_wires.spef
}

proc read_wires { spef } {
  if { ![file readable $spef] } {
    fail "no SPEF $spef"
  }
  read_spef $spef
}

# Note the worst slack of each side and the endpoint that holds it
proc worst { side } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    fail "no $side path to time"
  }
  set path [lindex $paths 0]
  set slack [worst_slack -$side]
  return [list [format %.4f $slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}

# Write the slack of every endpoint within the limit of each side
proc endpoints { step } {
  set out [open $::env(CORRELATION_WORK)/$step.endpoints.tsv w]
  foreach side {max min} limit [list $::env(CORRELATION_SETUP_LIMIT) $::env(CORRELATION_HOLD_LIMIT)] {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $limit] {
      puts $out [join [list $side [format %.4f [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]]] \t]
    }
  }
  close $out
}

proc measure { step } {
  lassign [worst max] setup setup_end setup_start
  lassign [worst min] hold hold_end hold_start
  puts [format "Correlation: %-10s %-16s %-14s setup %+.3f ns, hold %+.3f ns" \
    $::mode $::corner $step $setup $hold]
  puts $::results [join [list $::mode $::corner $step $setup $hold $setup_end $hold_end \
    $setup_start $hold_start] \t]
  flush $::results
  if { $step in $::env(CORRELATION_ENDPOINTS) } {
    endpoints $step
  }
}

# Take the steps, each "label:action=value", in order
# Every step keeps those before it and is measured on its own. The corner is
# the only one of the session, as in sign-off, because several corners in one
# session mix their clock latencies.
foreach step [require CORRELATION_STEPS] {
  if { ![regexp {^(\w+):([a-z_]+)=?(.*)$} $step -> label action value] } {
    fail "unreadable step $step"
  }
  switch -- $action {
    spef {
      read_wires $value
    }
    extract {
      flow_wires
    }
    estimate {
      # Estimate the wires from the placement as the flow's repair before routing does
      source $::env(LAYER_PARASITICS_FILE)
      estimate_parasitics -placement
    }
    derate {
      # Set design derates, each "early|late:cell|net|all:factor"
      foreach entry [split $value ,] {
        lassign [split $entry :] side kind factor
        set kinds [expr { $kind == "all" ? {-cell_delay -net_delay} : "-${kind}_delay" }]
        foreach flag $kinds {
          set_timing_derate -$side $flag $factor
        }
      }
    }
    crpr {
      sta::set_crpr_enabled $value
    }
    uncertainty {
      # Set clock uncertainties, each "clock:hold:setup"
      foreach entry [split $value ,] {
        lassign [split $entry :] clock hold setup
        set clocks [get_clocks -quiet $clock]
        if { [llength $clocks] == 0 } {
          fail "no clock $clock for its uncertainty"
        }
        set_clock_uncertainty -hold $hold $clocks
        set_clock_uncertainty -setup $setup $clocks
      }
    }
    time {
    }
    default {
      fail "unknown step $step"
    }
  }
  measure $label
}

# Write the constraints as this session holds them
write_sdc -no_timestamp -digits 6 $::env(CORRELATION_WORK)/effective.sdc
close $results

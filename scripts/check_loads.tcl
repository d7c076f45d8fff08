# Unloaded cell check

source [file join [file dirname [info script]] session.tcl]

# Physical-only cells, which have no signal output to load
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHRU}

# Read the DEF named by CHECK_DEF and list every standard cell whose outputs
# drive nothing, in CHECK_REPORT; exit 1 if there is one
set def_file [require_env CHECK_DEF]
set report_file [require_env CHECK_REPORT]
if { ![file exists $def_file] } {
  fail_now "no DEF $def_file"
}
puts "Checking the loads of every standard cell in $def_file"
read_layout $def_file
set block [ord::get_db_block]

# Count the loads of a net: input pins of cells and pads, and ports
proc load_count { net } {
  if { $net == "NULL" } {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "OUTPUT" } {
      incr count
    }
  }
  return $count
}

# Look at the signal outputs of every logic cell
set checked 0
set unloaded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match CORE* [$master getType]] || [$master getType] in $physical_types } {
    continue
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      lappend outputs $iterm
    }
  }
  if { [llength $outputs] == 0 } {
    continue
  }
  incr checked
  set loads 0
  set nets {}
  foreach iterm $outputs {
    set net [$iterm getNet]
    incr loads [load_count $net]
    lappend nets [expr { $net == "NULL" ? "[[$iterm getMTerm] getName] open" : [$net getName] }]
  }
  if { $loads == 0 } {
    lappend unloaded [list [$inst getName] [$master getName] [join $nets ", "]]
  }
}

# Report the result
if { $checked == 0 } {
  fail_now "no standard cell with an output in $def_file"
}
set unloaded [lsort -index 0 $unloaded]
set report [open $report_file w]
puts $report "Standard cells of [file tail $def_file] that drive no load"
puts $report ""
if { [llength $unloaded] > 0 } {
  rst_table $report {Instance Cell {Output nets}} $unloaded
} else {
  puts $report "None among $checked cells with outputs."
}
close $report
foreach entry $unloaded {
  puts [format "unloaded: %-50s %-16s %s" {*}$entry]
}
if { [llength $unloaded] > 0 } {
  set count [llength $unloaded]
  puts "FAIL: $count standard [expr { $count == 1 ? "cell drives" : "cells drive" }] no load, of $checked with outputs\
    (report $report_file)"
  exit 1
}
puts "pass: all $checked standard cells with outputs drive a load (report $report_file)"

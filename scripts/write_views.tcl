# Hand-off views of one corner and mode

set corners {
  slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C slowest 1 capacitance 1.12}
  typ_1p20V_25C {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C slowest 0 capacitance 1}
  fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C slowest 0 capacitance 0.88}
}
set design acr_chip
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bond_master bondpad_70x70

proc fail_now { message } {
  puts "FAIL: $message"
  exit 1
}

# Turn the bond pads' pins in a SPEF's text into inner nodes of their nets. The netlist leaves the
# bond pads out, as cells with no logic, so a reader would find pins of unknown instances. Each net
# keeps every node, resistor and capacitor.
proc drop_bond_pads { text spef_name } {
  global bond_master
  set lines [split $text "\n"]

  # Find the name map entries of the bond pads and the net of each
  set bond_names {}
  set owner {}
  set net ""
  foreach line $lines {
    if { [regexp {^(\*[0-9]+) IO_BOND_} $line -> index] } {
      dict set bond_names $index 1
    }
    regexp {^\*D_NET (\S+)} $line -> net
    if { [regexp "^\\*I (\\S+) .*\\*D $bond_master\$" $line -> pin] } {
      dict set owner $pin $net
    }
  }

  # Rewrite the nets with each bond pad pin as an inner node
  set node 900000
  set node_of {}
  dict for {pin net} $owner {
    dict set node_of $pin $net:[incr node]
  }
  set output {}
  foreach line $lines {
    if { [regexp {^(\*[0-9]+) } $line -> index] && [dict exists $bond_names $index] } {
      continue
    }
    if { [regexp {^\*I (\S+) } $line -> pin] && [dict exists $owner $pin] } {
      continue
    }
    if { [string first ":" $line] >= 0 } {
      set words {}
      foreach word [split $line " "] {
        if { [dict exists $node_of $word] } {
          set word [dict get $node_of $word]
        }
        lappend words $word
      }
      set line [join $words " "]
    }
    lappend output $line
  }
  puts "Views: [dict size $owner] bond pad pins made inner nodes in $spef_name"
  return [join $output "\n"]
}

# Put each supply pin on the bond pads that its net reaches, where the board bonds the chip. The
# layout keeps the VDD and VSS pins at the feeds into the core ring, inside the pad ring, where no
# bond wire lands. Only this session's copy of the database changes.
proc bond_supply_pins { } {
  global bond_master
  set block [ord::get_db_block]
  set top_layer [[ord::get_db_tech] findLayer TopMetal2]
  foreach net_name {VDD VSS IOVDD IOVSS} {
    set bterm [$block findBTerm $net_name]
    if { $bterm == "NULL" } {
      fail_now "no supply port $net_name"
    }
    set bond_pads {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getName] == $bond_master } {
        lappend bond_pads [list [$inst getName] $inst]
      }
    }
    if { ![llength $bond_pads] } {
      fail_now "no bond pad on $net_name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach item [lsort -index 0 $bond_pads] {
      set box [[lindex $item 1] getBBox]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
    puts "Views: $net_name pins on [llength $bond_pads] bond pads"
  }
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

# Write the mode's constraints once, from the slow corner. The writer names each library cell with
# its corner's library, so drop that name to keep the constraints valid at every corner.
if { $slowest } {
  set sdc_file $out_dir/${design}_$mode.sdc
  write_sdc $sdc_file
  set channel [open $sdc_file]
  set text [read $channel]
  close $channel
  set renamed [regsub -all {get_lib_cells \{[^/{} ]+/} $text "get_lib_cells \{*/" text]
  set channel [open $sdc_file w]
  puts -nonewline $channel $text
  close $channel
  puts "Views, $mode: $renamed library cell names made corner-free"
}

# Write the corner-free views once, from the slow corner
if { $slowest && $mode == "func" } {
  puts "Views: writing the abstract and the netlist"
  bond_supply_pins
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
# every corner's SPEF comes from the same rules, with each via's resistance per cut from the
# technology LEF and the capacitance unit scaled by the corner's factor, as sign-off extracts.
# The clocks' source latency stays out of the model, since the board's clock arrives at the pad.
if { $mode == "func" } {
  set rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  puts "Views, $corner: extracting with [file tail $rules]"

  # Check that every via carries its resistance per cut from the technology LEF
  set vias {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] != "CUT" } {
      continue
    }
    if { [$layer getResistance] <= 0 } {
      fail_now "via layer [$layer getName] has no resistance in the technology"
    }
    lappend vias "[$layer getName] [$layer getResistance]"
  }
  puts "Views, $corner: via resistances per cut (ohm) [join $vias {, }]"
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules

  # Read the extraction once and scale its capacitance unit
  set spef_file $out_dir/${design}_$corner.spef
  set scratch $out_dir/${design}_$corner.extracted.spef
  write_spef $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  set factor [dict get $views capacitance]
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] } {
    fail_now "no C_UNIT line of 1 PF in the extraction of $corner"
  }
  puts "Views, $corner: capacitance unit $factor PF"

  # Time the model on the wires with the bond pads' pins, and write the hand-off SPEF without
  # them, as the netlist has no bond pads. Timed on the hand-off SPEF, the typical model moves in
  # the last digit of some loads and delays, since the pins are then inner nodes of the wire.
  set channel [open $scratch w]
  puts -nonewline $channel $text
  close $channel
  set channel [open $spef_file w]
  puts -nonewline $channel [drop_bond_pads $text [file tail $spef_file]]
  close $channel
  unset text
  read_spef $scratch
  file delete $scratch
  set_clock_latency -source 0 [all_clocks]
  puts "Views, $corner: writing the timing model"
  set lib_file $out_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner $lib_file

  # Set the pad supply to the pad library's own voltage. The model writer gives every rail the core
  # voltage, which is wrong for IOVDD.
  regexp {_([0-9]+)p([0-9]+)V_[^_]+$} [dict get $views io] -> volts tenths
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if { ![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $volts.$tenths)" text] } {
    fail_now "no IOVDD voltage map in $lib_file"
  }
  set channel [open $lib_file w]
  puts -nonewline $channel $text
  close $channel
}
puts "Views, $corner $mode: done"

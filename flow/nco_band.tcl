# NCO band

# Each NCO is held in a slot of a 150 um band along the east (play_clk[15:0])
# and north (play_clk[31:16]) core edges, behind its own pad. Its flops and
# the logic that feeds only them join a placement group of that slot, so that
# the read port and the frequency broadcast stretch towards the core, not the
# playout clocks towards the pads. The legalizer keeps all other cells out of
# the slots, so repair and clock buffers of an NCO stand at the band's inner
# edge.
set band 150.0
set nco_count 32
set region_type INCLUSIVE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_dbu [expr { round($band * $dbu) }]

proc is_register { inst } {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_dlygate* $master] } {
    return 0
  }
  return [expr { [string match sg13g2_*df* $master] || [string match sg13g2_dl* $master]
    || [string match sg13g2_*lgcp* $master] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] }]
}

# Collect each NCO's flops by name, then the logic cone feeding their data
# inputs back to the next registers
for { set nco 0 } { $nco < $nco_count } { incr nco } {
  set members($nco) {}
}
foreach inst [$block getInsts] {
  if { [regexp {\.nco\\\[([0-9]+)\\\]\.} [$inst getName] -> nco] && [is_register $inst] } {
    lappend members($nco) $inst
  }
}
set owner [dict create]
for { set nco 0 } { $nco < $nco_count } { incr nco } {
  if { [llength $members($nco)] == 0 } {
    utl::error FLW 351 "No flops found for NCO $nco."
  }
  set pending {}
  foreach flop $members($nco) {
    set d [$flop findITerm D]
    if { $d != "NULL" && [$d getNet] != "NULL" } {
      lappend pending [$d getNet]
    }
  }
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "OUTPUT" } {
        continue
      }
      set driver [$iterm getInst]
      if { [is_register $driver] || [dict exists $seen [$driver getName]] } {
        continue
      }
      dict set seen [$driver getName] 1
      dict lappend owner [$driver getName] $nco
      foreach input [$driver getITerms] {
        if { [$input getIoType] == "INPUT" && [$input getNet] != "NULL" && ![[$input getNet] isSpecial] } {
          lappend pending [$input getNet]
        }
      }
    }
  }
}
set shared 0
dict for {name ncos} $owner {
  if { [llength $ncos] == 1 } {
    lappend members([lindex $ncos 0]) [$block findInst $name]
  } else {
    incr shared
  }
}

# Add the scan-out multiplexer, the stagger's delay cells and buffers between each NCO and its pad
for { set nco 0 } { $nco < $nco_count } { incr nco } {
  set net [[[$block findBTerm "play_clk\[$nco\]"] getNet] getName]
  foreach iterm [[$block findNet $net] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set net [[[$iterm getInst] findITerm c2p] getNet]
    }
  }
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" || [is_register $driver] } {
      break
    }
    lappend members($nco) $driver
    set input [expr { [string match sg13g2_mux2_* [[$driver getMaster] getName]] ? "A0" : "A" }]
    if { [$driver findITerm $input] == "NULL" } {
      break
    }
    set net [[$driver findITerm $input] getNet]
  }
}

# Order the NCOs along each edge by their pads
proc pad_centre { block port } {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      set box [[$iterm getInst] getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  utl::error FLW 352 "Port $port reaches no pad cell."
}
set east {}
set north {}
for { set nco 0 } { $nco < $nco_count } { incr nco } {
  lassign [pad_centre $block "play_clk\[$nco\]"] x y
  if { $nco < 16 } {
    lappend east [list $nco $y]
  } else {
    lappend north [list $nco $x]
  }
}

# Cut the east band below the north band, and each band into equal slots
set slots {}
set east [lsort -integer -index 1 $east]
set east_low [$core yMin]
set east_high [expr { [$core yMax] - $band_dbu }]
set pitch [expr { ($east_high - $east_low) / [llength $east] }]
foreach item $east {
  set index [lsearch -exact $east $item]
  lappend slots [lindex $item 0] [list [expr { [$core xMax] - $band_dbu }] [expr { $east_low + $index * $pitch }] \
    [$core xMax] [expr { $east_low + ($index + 1) * $pitch }]]
}
set north [lsort -integer -index 1 $north]
set pitch [expr { [$core dx] / [llength $north] }]
foreach item $north {
  set index [lsearch -exact $north $item]
  lappend slots [lindex $item 0] [list [expr { [$core xMin] + $index * $pitch }] [expr { [$core yMax] - $band_dbu }] \
    [expr { [$core xMin] + ($index + 1) * $pitch }] [$core yMax]]
}

# Make a region and group for each NCO
set placed_cells 0
foreach {nco box} $slots {
  set region [odb::dbRegion_create $block "nco_$nco"]
  $region setRegionType $region_type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region "nco_$nco"]
  foreach inst $members($nco) {
    $group addInst $inst
  }
  incr placed_cells [llength $members($nco)]
}
puts "NCO band: $placed_cells cells in $nco_count slots of ${band} um, $shared cells shared between NCOs left free"

# Scan flop swap

# Replace every flop by its scan twin before the supply grid is built. The
# scan pins stay open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
set latches 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match sg13g2_dl* $master_name] && ![string match sg13g2_dlygate* $master_name] } {
    incr latches
    continue
  }
  if { ![regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name] } {
    continue
  }
  set scan_master [$db findMaster [regsub {^sg13g2_df} $master_name {sg13g2_sdf}]]
  if { $scan_master == "NULL" } {
    utl::error FLW 321 "Flop [$inst getName] ($master_name) has no scan twin."
  }

  # Note each pin's net, then rebuild the cell under the same name
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

if { $latches > 0 } {
  utl::warn FLW 322 "$latches latches stay outside the scan chains."
}
if { $swapped == 0 } {
  utl::error FLW 323 "No flop was swapped to a scan flop."
}
puts "Scan swap: $swapped flops replaced by scan flops"

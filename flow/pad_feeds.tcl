# Supply pad feeds

# The core ring is fed only at the four VDD and four VSS pads. VDD is the
# outer ring and enters its pads on TopMetal2, since their TopMetal1 rail lies
# behind the VSS rail. VSS crosses the VDD ring on the other layer: on
# TopMetal2 across the TopMetal1 sides (west, east) and on TopMetal1 across
# the TopMetal2 sides (north, south). Each feed also carries the net's pin on
# TopMetal2 inside the pad, where the supply enters.
set feed_width 30.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set feed_dbu [expr { round($feed_width * $dbu) }]

# Keep 5 um from other TopMetal2 lines (TM2.bR) and 2 um on TopMetal1 (TM1.b)
set keep_out([$topmetal2 getName]) [expr { round(5.0 * $dbu) }]
set keep_out([$topmetal1 getName]) [expr { round(2.0 * $dbu) }]

proc side_of { block inst } {
  set box [$inst getBBox]
  set die [$block getDieArea]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  foreach {side distance} [list W [expr { $x - [$die xMin] }] E [expr { [$die xMax] - $x }] \
    S [expr { $y - [$die yMin] }] N [expr { [$die yMax] - $y }]] {
    if { $best == "" || $distance < $best_distance } {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr { $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1 }]
}

# List a supply net's shapes on one layer
proc net_shapes { net layer } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] == $layer } {
        lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
      }
    }
  }
  return $shapes
}

# List the TopVia2 cuts already in the layout, from every supply net
proc topvia2_cuts { block } {
  set cuts {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if { ![$sbox isVia] } {
          continue
        }
        set via [$sbox getBlockVia]
        if { $via == "NULL" } {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if { $layer != "NULL" && [$layer getName] == "TopVia2" } {
            lappend cuts [list [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] \
              [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }]]
          }
        }
      }
    }
  }
  return $cuts
}

# Fill a rectangle between TopMetal1 and TopMetal2 with single TopVia2 cuts.
# A cut that would come within the cut spacing of a cut already there, such
# as the grid's own vias where a strap meets the ring, is left out: two
# arrays on different pitches there break TV2.a and TV2.b.
proc add_via { block swire rect } {
  set tech [[ord::get_db] getTech]
  set cut [$tech findLayer TopVia2]
  set size [$cut getWidth]
  set spacing [$cut getSpacing]
  # Leave the 0.5 um of metal that TopVia2 needs around its cuts
  set enclosure [expr { round(0.5 * [$block getDbUnitsPerMicron]) }]
  lassign $rect x0 y0 x1 y1
  set columns [expr { max(1, ($x1 - $x0 - 2 * $enclosure + $spacing) / ($size + $spacing)) }]
  set rows [expr { max(1, ($y1 - $y0 - 2 * $enclosure + $spacing) / ($size + $spacing)) }]
  set via [$block findVia pad_feed_cut]
  if { $via == "NULL" } {
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer $cut
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $size
    $params setYCutSize $size
    $params setXCutSpacing $spacing
    $params setYCutSpacing $spacing
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutCols 1
    $params setNumCutRows 1
    set via [odb::dbVia_create $block pad_feed_cut]
    $via setViaParams $params
  }
  set existing [topvia2_cuts $block]
  set left [expr { $x0 + ($x1 - $x0 - $columns * $size - ($columns - 1) * $spacing) / 2 }]
  set bottom [expr { $y0 + ($y1 - $y0 - $rows * $size - ($rows - 1) * $spacing) / 2 }]
  set placed 0
  set skipped 0
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set cx0 [expr { $left + $column * ($size + $spacing) }]
      set cy0 [expr { $bottom + $row * ($size + $spacing) }]
      set grown [list [expr { $cx0 - $spacing }] [expr { $cy0 - $spacing }] \
        [expr { $cx0 + $size + $spacing }] [expr { $cy0 + $size + $spacing }]]
      set clear 1
      foreach other $existing {
        if { [overlaps $grown $other] } {
          set clear 0
          break
        }
      }
      if { !$clear } {
        incr skipped
        continue
      }
      odb::dbSBox_create $swire $via [expr { $cx0 + $size / 2 }] [expr { $cy0 + $size / 2 }] STRIPE
      incr placed
    }
  }
  if { $placed == 0 } {
    utl::error FLW 345 "No TopVia2 cut fits in the feed joint at [join $rect]."
  }
  puts [format "Pad feed joint: %d cuts, %d left out beside the grid's own" $placed $skipped]
}

set feeds 0
foreach {master net_name pin_name} {sg13g2_IOPadVdd VDD vdd sg13g2_IOPadVss VSS vss} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr { $net_name == "VDD" ? "VSS" : "VDD" }]]

  # Move the net's pins from the bond pads to the feeds
  set bterm [$block findBTerm $net_name]
  if { $bterm == "NULL" } {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set swire [odb::dbSWire_create $net ROUTED]

  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master } {
      continue
    }
    set side [side_of $block $inst]
    set vertical [expr { $side == "N" || $side == "S" }]
    set ring_layer [expr { $vertical ? $topmetal2 : $topmetal1 }]
    if { $net_name == "VDD" || !$vertical } {
      set layer $topmetal2
    } else {
      set layer $topmetal1
    }

    # Find the net's ring segment on this side
    set segment ""
    foreach shape [net_shapes $net $ring_layer] {
      lassign $shape x0 y0 x1 y1 type
      if { $type != "RING" || ($vertical != (($x1 - $x0) > ($y1 - $y0))) } {
        continue
      }
      set centre [expr { $vertical ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2 }]
      set die [$block getDieArea]
      set near_low [expr { $vertical ? $centre < ([$die yMax] / 2) : $centre < ([$die xMax] / 2) }]
      if { $near_low == ($side == "S" || $side == "W") } {
        set segment [lrange $shape 0 3]
      }
    }
    if { $segment == "" } {
      utl::error FLW 341 "No $net_name ring on side $side."
    }

    # Collect the net's pad pins on TopMetal1 and TopMetal2
    set pins {}
    foreach geometry [[$inst findITerm $pin_name] getGeometries] {
      lassign $geometry pin_layer rect
      if { $pin_layer == $topmetal1 || $pin_layer == $topmetal2 } {
        lappend pins [list $pin_layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      }
    }

    # Run the feed from the ring segment to the pad rail nearest the core. A
    # rail on the feed's own layer wins over one up to 3 um nearer on the
    # other layer.
    set pad [$inst getBBox]
    set reach ""
    foreach pin $pins {
      lassign $pin pin_layer pin_rect
      lassign $pin_rect x0 y0 x1 y1
      switch $side {
        W { set inner [expr { -$x1 }] }
        E { set inner $x0 }
        S { set inner [expr { -$y1 }] }
        N { set inner $y0 }
      }
      if { $pin_layer != $layer } {
        set inner [expr { $inner + 3 * $dbu }]
      }
      if { $reach == "" || $inner < $reach_inner } {
        set reach $pin
        set reach_inner $inner
      }
    }
    if { $reach == "" } {
      utl::error FLW 342 "Pad [$inst getName] shows no $pin_name rail on the top metals."
    }
    lassign [lindex $reach 1] px0 py0 px1 py1
    lassign $segment sx0 sy0 sx1 sy1
    switch $side {
      W { set low $px0; set high $sx1 }
      E { set low $sx0; set high $px1 }
      S { set low $py0; set high $sy1 }
      N { set low $sy0; set high $py1 }
    }

    # Slide the feed along the pad, away from shapes of the other net
    set blockers [net_shapes $other $layer]
    set keep_out_dbu $keep_out([$layer getName])
    set pad_low [expr { $vertical ? [$pad xMin] : [$pad yMin] }]
    set pad_high [expr { $vertical ? [$pad xMax] : [$pad yMax] }]
    set centre [expr { ($pad_low + $pad_high) / 2 }]
    set placed ""
    for { set shift 0 } { $shift <= ($pad_high - $pad_low - $feed_dbu) / 2 && $placed == "" } { incr shift $dbu } {
      foreach offset [list $shift [expr { -$shift }]] {
        set a [expr { $centre + $offset - $feed_dbu / 2 }]
        set b [expr { $a + $feed_dbu }]
        set rect [expr { $vertical ? [list $a $low $b $high] : [list $low $a $high $b] }]
        lassign $rect x0 y0 x1 y1
        set grown [list [expr { $x0 - $keep_out_dbu }] [expr { $y0 - $keep_out_dbu }] \
          [expr { $x1 + $keep_out_dbu }] [expr { $y1 + $keep_out_dbu }]]
        set clear 1
        foreach blocker $blockers {
          if { [overlaps $grown [lrange $blocker 0 3]] } {
            set clear 0
            break
          }
        }
        if { $clear } {
          set placed $rect
          break
        }
      }
    }
    if { $placed == "" } {
      utl::error FLW 343 "No room for the $net_name feed of [$inst getName]."
    }
    lassign $placed x0 y0 x1 y1
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE

    # Join the feed to its ring segment and to the pad pin across layers
    foreach target [list [list $ring_layer $segment] $reach] {
      lassign $target target_layer target_rect
      if { $target_layer == $layer || ![overlaps $placed $target_rect] } {
        continue
      }
      lassign $target_rect tx0 ty0 tx1 ty1
      add_via $block $swire [list [expr { max($x0, $tx0) }] [expr { max($y0, $ty0) }] \
        [expr { min($x1, $tx1) }] [expr { min($y1, $ty1) }]]
    }

    # Put the pin on TopMetal2 inside the pad, over the rail if the feed is on TopMetal1
    set pin_rect [list [expr { max($x0, [$pad xMin]) }] [expr { max($y0, [$pad yMin]) }] \
      [expr { min($x1, [$pad xMax]) }] [expr { min($y1, [$pad yMax]) }]]
    if { $layer == $topmetal1 } {
      lassign $pin_rect rx0 ry0 rx1 ry1
      lassign [lindex $reach 1] tx0 ty0 tx1 ty1
      set pin_rect [list [expr { max($rx0, $tx0) }] [expr { max($ry0, $ty0) }] \
        [expr { min($rx1, $tx1) }] [expr { min($ry1, $ty1) }]]
      odb::dbSBox_create $swire $topmetal2 {*}$pin_rect STRIPE
      add_via $block $swire $pin_rect
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $topmetal2 {*}$pin_rect
    $bpin setPlacementStatus FIRM
    incr feeds
    puts [format "Pad feed: %s into %s on side %s, %s" $net_name [$inst getName] $side [$layer getName]]
  }
}
if { $feeds != 8 } {
  utl::error FLW 344 "Made $feeds supply pad feeds, not 8."
}

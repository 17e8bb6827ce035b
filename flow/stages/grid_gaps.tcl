# Gaps under the spacing rule between two shapes of one supply net on one layer
#
# In the top's grid, the Metal5 pad of each rail's via stack up to TopMetal1 stands 0.03 um from the
# edge of a Metal5 strap where the rail runs beside the strap (the kit's deck, M5.b: 0.21 um). Each
# such gap gets a rectangle of the net that closes it, as wide as the two shapes face each other, so
# that the pad and the strap become one shape.

# Shapes of a net's special wires on a layer, with each via's boxes in place: {x0 y0 x1 y1 swire}
proc supply_shapes {net layer_name} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
          lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
            [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $swire]
        }
      } elseif {[[$box getTechLayer] getName] eq $layer_name} {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
      }
    }
  }
  return $shapes
}

# Close every gap of more than 0 and less than the spacing between two shapes of each supply net that
# face each other across it; returns the number of rectangles added
proc bridge_supply_gaps {block layer_name spacing_um} {
  set micron [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $micron)}]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set bucket [expr {20 * $micron}]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes [supply_shapes $net $layer_name]
    # Shapes by the buckets that they touch
    set grid {}
    set index 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      for {set bx [expr {($x0 - $spacing) / $bucket}]} {$bx <= ($x1 + $spacing) / $bucket} {incr bx} {
        for {set by [expr {($y0 - $spacing) / $bucket}]} {$by <= ($y1 + $spacing) / $bucket} {incr by} {
          dict lappend grid "$bx,$by" $index
        }
      }
      incr index
    }
    set seen {}
    set bridges {}
    dict for {key members} $grid {
      foreach a $members {
        foreach b $members {
          if {$a >= $b || [dict exists $seen "$a,$b"]} continue
          dict set seen "$a,$b" 1
          lassign [lindex $shapes $a] ax0 ay0 ax1 ay1 swire
          lassign [lindex $shapes $b] bx0 by0 bx1 by1
          # Overlap along x and a gap along y, or the other way round
          set ox0 [expr {max($ax0, $bx0)}]
          set ox1 [expr {min($ax1, $bx1)}]
          set oy0 [expr {max($ay0, $by0)}]
          set oy1 [expr {min($ay1, $by1)}]
          if {$ox1 > $ox0 && $oy1 < $oy0 && $oy0 - $oy1 < $spacing} {
            set gap [list $ox0 $oy1 $ox1 $oy0]
          } elseif {$oy1 > $oy0 && $ox1 < $ox0 && $ox0 - $ox1 < $spacing} {
            set gap [list $ox1 $oy0 $ox0 $oy1]
          } else {
            continue
          }
          # A gap that a shape already fills, from an earlier call, is closed
          lassign $gap gx0 gy0 gx1 gy1
          set filled 0
          foreach c $members {
            lassign [lindex $shapes $c] cx0 cy0 cx1 cy1
            if {$cx0 <= $gx0 && $cy0 <= $gy0 && $cx1 >= $gx1 && $cy1 >= $gy1} {
              set filled 1
              break
            }
          }
          if {!$filled} {
            lappend bridges [list $swire {*}$gap]
          }
        }
      }
    }
    foreach bridge $bridges {
      lassign $bridge swire x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
      incr added
    }
    puts "[$net getName]: [llength $shapes] shapes on $layer_name, [llength $bridges] gaps closed"
  }
  return $added
}

# Supply wires of one net that stand under the spacing from a via pad of another supply net on the
# layer. In the top's bands and west end, pdngen put each VDD stack from Metal4 to TopMetal1 with its
# Metal5 pad 0.03 um from the edge of a VSS Metal5 strap (the kit's deck, M5.b: 0.21 um). The stack is
# the only way from the rails to TopMetal1 there (taking the stacks out cut 2,000 cell supply pins off
# VDD in run 17), so the strap gives way instead: each wire loses the pad's box grown by the spacing,
# and is left as the pieces around it. Returns the number of pads cleared.
proc clear_supply_via_pads {block layer_name spacing_um} {
  set micron [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $micron)}]
  set bucket [expr {20 * $micron}]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set min_width [$layer getWidth]
  # Via pads and wires of every supply net on the layer: {x0 y0 x1 y1 net box via}
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            set part_layer [$part getTechLayer]
            if {$part_layer eq "NULL" || [$part_layer getName] ne $layer_name} continue
            lappend shapes [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $net $box 1]
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net $box 0]
        }
      }
    }
  }
  set grid {}
  set index 0
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    for {set bx [expr {($x0 - $spacing) / $bucket}]} {$bx <= ($x1 + $spacing) / $bucket} {incr bx} {
      for {set by [expr {($y0 - $spacing) / $bucket}]} {$by <= ($y1 + $spacing) / $bucket} {incr by} {
        dict lappend grid "$bx,$by" $index
      }
    }
    incr index
  }
  # Each wire and the pads of other nets under the spacing from it, as keep-out boxes
  set keepouts {}
  set pads {}
  dict for {key members} $grid {
    foreach a $members {
      lassign [lindex $shapes $a] ax0 ay0 ax1 ay1 anet abox avia
      if {!$avia} continue
      foreach b $members {
        lassign [lindex $shapes $b] bx0 by0 bx1 by1 bnet bbox bvia
        if {$bnet eq $anet} continue
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
        if {$dx == 0 && $dy == 0} {
          error "supply shapes of [$anet getName] and [$bnet getName] overlap on $layer_name at [expr {$ax0 / double($micron)}] [expr {$ay0 / double($micron)}]"
        }
        if {$dx * $dx + $dy * $dy >= $spacing * $spacing} continue
        if {$bvia} {
          error "supply via pads of [$anet getName] and [$bnet getName] under the spacing on $layer_name at [expr {$ax0 / double($micron)}] [expr {$ay0 / double($micron)}]"
        }
        set keepout [list [expr {$ax0 - $spacing}] [expr {$ay0 - $spacing}] [expr {$ax1 + $spacing}] [expr {$ay1 + $spacing}]]
        if {[dict exists $keepouts $b] && $keepout in [dict get $keepouts $b]} continue
        dict lappend keepouts $b $keepout
        dict set pads $a 1
      }
    }
  }
  # Each such wire becomes its pieces outside the keep-out boxes
  dict for {b boxes} $keepouts {
    lassign [lindex $shapes $b] x0 y0 x1 y1 net box
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach keepout $boxes {
      lassign $keepout kx0 ky0 kx1 ky1
      set next {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$kx0 >= $px1 || $kx1 <= $px0 || $ky0 >= $py1 || $ky1 <= $py0} {
          lappend next $piece
          continue
        }
        set ix0 [expr {max($px0, $kx0)}]
        set ix1 [expr {min($px1, $kx1)}]
        if {$kx0 > $px0} { lappend next [list $px0 $py0 $kx0 $py1] }
        if {$kx1 < $px1} { lappend next [list $kx1 $py0 $px1 $py1] }
        if {$ky0 > $py0} { lappend next [list $ix0 $py0 $ix1 $ky0] }
        if {$ky1 < $py1} { lappend next [list $ix0 $ky1 $ix1 $py1] }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {min($px1 - $px0, $py1 - $py0) < $min_width} {
        error "[$net getName] wire on $layer_name would keep a piece narrower than its width at [expr {$px0 / double($micron)}] [expr {$py0 / double($micron)}]"
      }
    }
    set swire [$box getSWire]
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    foreach piece $pieces {
      odb::dbSBox_create $swire $layer {*}$piece $type
    }
  }
  puts "[dict size $pads] supply via pads cleared on $layer_name, [dict size $keepouts] wires cut back"
  return [dict size $pads]
}

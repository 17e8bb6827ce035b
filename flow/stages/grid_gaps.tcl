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

# Supply via stacks whose pad on the layer stands under the spacing from a shape of another supply net
# on that layer. In the top's bands and west end, pdngen put each VDD stack from Metal4 to TopMetal1
# 0.03 um from the edge of a VSS Metal5 strap (the kit's deck, M5.b: 0.21 um). Each such via is taken
# out, with the vias of the same net whose pads on the layer lie inside its pad, since those would be
# left as islands. Returns the number of vias taken out.
proc remove_crowded_supply_vias {block layer_name spacing_um} {
  set micron [$block getDbUnitsPerMicron]
  set spacing [expr {round($spacing_um * $micron)}]
  set bucket [expr {20 * $micron}]
  # Every supply shape on the layer: {x0 y0 x1 y1 net box via}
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
            set layer [$part getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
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
  # Vias too close to another net's shape
  set crowded {}
  dict for {key members} $grid {
    foreach a $members {
      lassign [lindex $shapes $a] ax0 ay0 ax1 ay1 anet abox avia
      if {!$avia || [dict exists $crowded $a]} continue
      foreach b $members {
        lassign [lindex $shapes $b] bx0 by0 bx1 by1 bnet
        if {$bnet eq $anet} continue
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
        if {$dx == 0 && $dy == 0} {
          error "supply shapes of [$anet getName] and [$bnet getName] overlap on $layer_name at [expr {$ax0 / double($micron)}] [expr {$ay0 / double($micron)}]"
        }
        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
          dict set crowded $a 1
          break
        }
      }
    }
  }
  # Same-net vias whose pads lie inside a crowded via's pad
  set taken {}
  dict for {a -} $crowded {
    lassign [lindex $shapes $a] ax0 ay0 ax1 ay1 anet abox
    dict set taken $abox 1
    set near {}
    for {set bx [expr {$ax0 / $bucket}]} {$bx <= $ax1 / $bucket} {incr bx} {
      for {set by [expr {$ay0 / $bucket}]} {$by <= $ay1 / $bucket} {incr by} {
        if {[dict exists $grid "$bx,$by"]} {
          lappend near {*}[dict get $grid "$bx,$by"]
        }
      }
    }
    foreach c [lsort -unique -integer $near] {
      lassign [lindex $shapes $c] cx0 cy0 cx1 cy1 cnet cbox cvia
      if {!$cvia || $cnet ne $anet || $c == $a} continue
      if {$cx0 >= $ax0 && $cy0 >= $ay0 && $cx1 <= $ax1 && $cy1 <= $ay1} {
        dict set taken $cbox 1
      }
    }
  }
  dict for {box -} $taken {
    odb::dbSBox_destroy $box
  }
  puts "[dict size $crowded] supply vias crowded on $layer_name, [dict size $taken] vias taken out"
  return [dict size $taken]
}

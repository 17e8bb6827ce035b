# Spacing check of the supply grid

# Shapes of every supply net's special wires on a layer, with each via's boxes in place:
# {x0 y0 x1 y1 net via}
proc supply_shapes {block layer_name} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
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
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] $name 1]
          }
        } elseif {[[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name 0]
        }
      }
    }
  }
  return $shapes
}

# Spacing that the technology LEF asks between two shapes on a layer, from the wider one's width and
# the length over which they face each other
proc required_spacing {layer a b run} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {max(min($ax1 - $ax0, $ay1 - $ay0), min($bx1 - $bx0, $by1 - $by0))}]
  if {[$layer hasV55SpacingRules]} {
    return [$layer findV55Spacing $width $run]
  }
  return [$layer getSpacing]
}

# Pairs of supply shapes on a layer under the LEF's spacing: shapes of two nets that stand closer
# than it or overlap, and shapes of one net with a gap under it that no shape of the net covers (the
# deck merges shapes of one layer, so that touching shapes are one). Returns a line for each.
proc supply_spacing_faults {block layer_name} {
  set micron [$block getDbUnitsPerMicron]
  set layer [[[$block getDataBase] getTech] findLayer $layer_name]
  set reach [required_spacing $layer {0 0 1000000000 1000000000} {0 0 1000000000 1000000000} 1000000000]
  set bucket [expr {20 * $micron}]
  set shapes [supply_shapes $block $layer_name]

  # Shapes by the buckets that they reach
  set grid {}
  set index 0
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bucket}]} {$bx <= ($x1 + $reach) / $bucket} {incr bx} {
      for {set by [expr {($y0 - $reach) / $bucket}]} {$by <= ($y1 + $reach) / $bucket} {incr by} {
        dict lappend grid "$bx,$by" $index
      }
    }
    incr index
  }

  # Each pair once, in the bucket of the lower left corner of the box between them
  set faults {}
  dict for {key members} $grid {
    lassign [split $key ,] kx ky
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $shapes [lindex $members $i]]
      lassign $a ax0 ay0 ax1 ay1 anet avia
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $shapes [lindex $members $j]]
        lassign $b bx0 by0 bx1 by1 bnet bvia
        set px [expr {max($ax0, $bx0)}]
        set py [expr {max($ay0, $by0)}]
        if {$px / $bucket != $kx || $py / $bucket != $ky} continue
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
        if {$dx * $dx + $dy * $dy >= $reach * $reach} continue
        if {$anet eq $bnet && $dx == 0 && $dy == 0} continue
        set run [expr {$dx == 0 ? min($ax1, $bx1) - $px : ($dy == 0 ? min($ay1, $by1) - $py : 0)}]
        set spacing [required_spacing $layer $a $b $run]
        if {$dx * $dx + $dy * $dy >= $spacing * $spacing} continue
        if {$anet eq $bnet} {
          # A gap that a third shape of the net covers is closed
          set gx0 [expr {$dx > 0 ? min($ax1, $bx1) : $px}]
          set gx1 [expr {$dx > 0 ? $px : min($ax1, $bx1)}]
          set gy0 [expr {$dy > 0 ? min($ay1, $by1) : $py}]
          set gy1 [expr {$dy > 0 ? $py : min($ay1, $by1)}]
          set covered 0
          foreach c $members {
            lassign [lindex $shapes $c] cx0 cy0 cx1 cy1 cnet
            if {$cnet eq $anet && $cx0 <= $gx0 && $cy0 <= $gy0 && $cx1 >= $gx1 && $cy1 >= $gy1} {
              set covered 1
              break
            }
          }
          if {$covered} continue
        }
        set distance [expr {sqrt(double($dx) * $dx + double($dy) * $dy) / $micron}]
        lappend faults [format "%s %s and %s %s %.3f um apart at %.3f %.3f, spacing %.3f um" \
          $anet [expr {$avia ? "via" : "wire"}] $bnet [expr {$bvia ? "via" : "wire"}] $distance \
          [expr {double($px) / $micron}] [expr {double($py) / $micron}] [expr {double($spacing) / $micron}]]
      }
    }
  }
  return [lsort $faults]
}

# Stop on any supply shape under the spacing on a routing layer
proc check_supply_spacing {block} {
  set total 0
  foreach layer [[[$block getDataBase] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_name [$layer getName]
    set faults [supply_spacing_faults $block $layer_name]
    puts "$layer_name: [llength $faults] supply shape pairs under the spacing"
    set kinds {}
    foreach fault $faults {
      dict incr kinds [join [lrange $fault 0 4]]
    }
    dict for {kind count} $kinds {
      puts "  $count of $kind"
    }
    foreach fault [lrange $faults 0 9] {
      puts "  $fault"
    }
    incr total [llength $faults]
  }
  if {$total > 0} {
    error "$total supply shape pairs under the spacing"
  }
  puts "every supply shape keeps its spacing"
}

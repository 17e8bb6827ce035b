# Supply shapes at the SRAMs' edges
#
# The router must bring every SRAM pin out across the rails in front of its pin edge, where the
# rails' via stacks up to TopMetal1 left signal wires shorted or too close to them (29 violations
# in the first routed engine). Those rails serve no cells, since the pin edge's keep-out is free of
# them, and they keep their stacks outside the SRAM's span, so their stacks in front of the pin edge
# are taken out. A rail that runs across an SRAM's outline overlaps its own Metal1, so it is cut back
# from the SRAM's sides.

proc sram_pin_edge {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  expr {$sum / $count < $middle ? "bottom" : "top"}
}

proc clear_sram_edges {block masters keepout gap} {
  set micron [$block getDbUnitsPerMicron]
  set gap_dbu [expr {int(round($gap * $micron))}]
  set keepout_dbu [expr {int(round($keepout * $micron))}]
  set zones {}
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $gap_dbu}]
    set x1 [expr {[$box xMax] + $gap_dbu}]
    if {[sram_pin_edge $inst] eq "bottom"} {
      lappend zones [list $x0 [expr {[$box yMin] - $keepout_dbu}] $x1 [$box yMin]]
    } else {
      lappend zones [list $x0 [$box yMax] $x1 [expr {[$box yMax] + $keepout_dbu}]]
    }
    lappend outlines [list $x0 [$box yMin] $x1 [$box yMax]]
  }
  set vias 0
  set cuts 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set bx0 [$box xMin]
        set by0 [$box yMin]
        set bx1 [$box xMax]
        set by1 [$box yMax]
        if {[$box getWireShapeType] ne "FOLLOWPIN"} {
          foreach zone $zones {
            lassign $zone x0 y0 x1 y1
            if {$bx0 >= $x0 && $bx1 <= $x1 && $by0 >= $y0 && $by1 <= $y1} {
              odb::dbSBox_destroy $box
              incr vias
              break
            }
          }
          continue
        }
        foreach outline $outlines {
          lassign $outline x0 y0 x1 y1
          if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
          set layer [$box getTechLayer]
          odb::dbSBox_destroy $box
          if {$bx0 < $x0} {
            odb::dbSBox_create $swire $layer $bx0 $by0 $x0 $by1 FOLLOWPIN
          }
          if {$bx1 > $x1} {
            odb::dbSBox_create $swire $layer $x1 $by0 $bx1 $by1 FOLLOWPIN
          }
          incr cuts
          break
        }
      }
    }
  }
  puts "SRAM edges: $vias supply vias and landing pads taken out in front of pin edges, $cuts rails cut back from SRAM outlines"
}

# Take out a strap's via onto TopMetal1 that crowds a larger one of the same net. Where an SRAM's
# Metal5 strap runs along a rail under a TopMetal1 strap, the rail's own stack put a TopVia1 cut
# inside the strap's via array (TV1.a and TV1.b in the first engine at 2 lag units). The rail keeps
# its path through the Metal5 strap that it overlaps.
proc clear_crowded_top_vias {block spacing} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {int(round($spacing * $micron))}]
  set removed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getTopLayer] getName] ne "TopMetal1"} continue
        set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        lappend vias [list $area $box]
      }
    }
    set vias [lsort -real -decreasing -index 0 $vias]
    set kept {}
    foreach entry $vias {
      set box [lindex $entry 1]
      set crowded 0
      foreach other $kept {
        if {[$box xMin] < [$other xMax] + $reach && [$box xMax] > [$other xMin] - $reach &&
            [$box yMin] < [$other yMax] + $reach && [$box yMax] > [$other yMin] - $reach} {
          set crowded 1
          break
        }
      }
      if {$crowded} {
        odb::dbSBox_destroy $box
        incr removed
      } else {
        lappend kept $box
      }
    }
  }
  puts "TopMetal1 vias: $removed taken out beside a larger via of the same net"
}

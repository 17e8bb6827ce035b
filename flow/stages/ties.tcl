# Shared tie cells

# Tie cell fanout, the half perimeter of a tie cell's group of loads, and the largest distance
# from a tie cell to a load after legalization, in um
set tie_fanout 8
set tie_group 60.0
set tie_distance 75.0
set tie_band 20.0

# Rebuild the nets of one tie port, each new tie cell serving up to tie_fanout nearby loads.
# Loads are taken along a serpentine of bands, and a group closes when its bounding box would
# pass a half perimeter of tie_group. The tie cell starts on the load nearest the group's centre.
proc share_ties {block port} {
  lassign [split $port /] cell_name pin_name
  set master [[ord::get_db] findMaster $cell_name]
  set micron [$block getDbUnitsPerMicron]
  set band [expr {$::tie_band * $micron}]
  set reach [expr {$::tie_group * $micron}]

  # Collect the loads of every net that a tie cell of this kind drives
  set loads {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [$term getAvgXY] found x y
      if {!$found} {
        set box [[$term getInst] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
      }
      set row [expr {int($y / $band)}]
      lappend loads [list $row [expr {$row % 2 ? -$x : $x}] $x $y $term]
    }
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]

  # Cut the serpentine into groups
  set groups {}
  set group {}
  foreach load $loads {
    lassign $load row key x y term
    if {[llength $group] > 0} {
      set left [expr {min($left, $x)}]
      set right [expr {max($right, $x)}]
      set bottom [expr {min($bottom, $y)}]
      set top [expr {max($top, $y)}]
      if {[llength $group] < $::tie_fanout && ($right - $left) + ($top - $bottom) <= $reach} {
        lappend group $load
        continue
      }
      lappend groups $group
    }
    set group [list $load]
    lassign [list $x $x $y $y] left right bottom top
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  # Move each group to a new tie cell at its centre
  set count 0
  foreach group $groups {
    set xs [lmap load $group {lindex $load 2}]
    set ys [lmap load $group {lindex $load 3}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap load $group {
      list [expr {abs([lindex $load 2] - $x) + abs([lindex $load 3] - $y)}] [lindex $load 2] [lindex $load 3]
    }]] 0]
    lassign $nearest distance x y
    set name "tie_${cell_name}_$count"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $pin_name] connect $net
    foreach load $group {
      set term [lindex $load 4]
      $term disconnect
      $term connect $net
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr count
  }

  # Remove the old tie cells that nothing loads now
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master || [string match tie_* [$inst getName]]} continue
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
  puts [format "%s: %d loads on %d tie cells" $cell_name [llength $loads] $count]
  return $count
}

# Report the largest distance from a tie cell to its loads after legalization, and stop above the limit
proc check_ties {block} {
  set micron [$block getDbUnitsPerMicron]
  set worst 0.0
  set worst_name ""
  foreach inst [$block getInsts] {
    if {![string match tie_* [$inst getName]]} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set tx [expr {($x0 + $x1) / 2.0}]
    set ty [expr {($y0 + $y1) / 2.0}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach term [$net getITerms] {
        if {[$term getInst] eq $inst} continue
        lassign [$term getAvgXY] found x y
        if {!$found} continue
        set distance [expr {(abs($x - $tx) + abs($y - $ty)) / $micron}]
        if {$distance > $worst} {
          set worst $distance
          set worst_name [$inst getName]
        }
      }
    }
  }
  puts [format "largest tie distance %.2f um (%s), limit %.1f um" $worst $worst_name $::tie_distance]
  if {$worst > $::tie_distance} {
    error "tie cell $worst_name is [format %.2f $worst] um from a load, over $::tie_distance um"
  }
}

# Figures of one database

read_db $::env(TARGETS_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::micron}
}

proc master_area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc name_of {object} {
  string map {\\ {}} [$object getName]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A tie cell has signal outputs and no signal inputs
proc is_tie {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {$inputs == 0 && $outputs > 0}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts [format "core %.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Sort the instances by kind
set hold_pattern $::env(TARGETS_HOLD_NAMES)
set buffer_masters $::env(TARGETS_BUFFER_MASTERS)
set tree_patterns $::env(TARGETS_CLOCK_TREE_NAMES)
set scan_pin $::env(TARGETS_SCAN_PIN)
set counts {cell 0 tie 0 tap 0 fill 0 antenna 0}
set areas {cell 0.0 tie 0.0 tap 0.0 fill 0.0 antenna 0.0}
set hold_counts {}
set hold_areas {}
set tree {}
set scan 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [name_of $inst]
  set area [master_area $master]

  # Record each macro with its box
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %s %s %.3f %.3f %.3f %.3f %s %s %.3f %.3f" $name $master_name \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient] [$inst getPlacementStatus] \
      [um [$master getWidth]] [um [$master getHeight]]]
    continue
  }

  switch [$master getType] {
    CORE_WELLTAP { set kind tap }
    CORE_SPACER { set kind fill }
    CORE_ANTENNACELL { set kind antenna }
    default { set kind [expr {[is_tie $master] ? "tie" : "cell"}] }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]

  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master findMTerm $scan_pin] ne "NULL"} {
    incr scan
  }
  if {[matches [lindex [split $name /] end] $tree_patterns]} {
    lappend tree $name
  }
  if {[regexp $hold_pattern $name]} {
    set key "[expr {[matches $master_name $buffer_masters] ? "buffer" : "other"}] $master_name"
    if {![dict exists $hold_areas $key]} {
      dict set hold_areas $key 0.0
    }
    dict incr hold_counts $key
    dict set hold_areas $key [expr {[dict get $hold_areas $key] + $area}]
  }
}

# Report the kinds, hold buffers by master and the tree's cells
dict for {kind count} $counts {
  puts [format "kind %s %d %.3f" $kind $count [dict get $areas $kind]]
}
dict for {key count} $hold_counts {
  puts [format "hold %s %d %.3f" $key $count [dict get $hold_areas $key]]
}
puts "scan $scan"
puts "unplaced $unplaced"
puts "tree [llength $tree] [lrange [lsort $tree] 0 4]"
puts "done"

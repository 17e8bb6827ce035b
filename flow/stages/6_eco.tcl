# Routing repair on the routed database
#
# The router can leave a few signal wires shorted to a rail's via stack where many pins must
# cross one row, such as the rows in front of an SRAM's pin edge. This stage takes those stacks
# out of the grid (the rail keeps its other stacks), which leaves the signal wires legal. Other
# violations are listed and left.

source flow/stages/kit.tcl
source flow/$level/closure.tcl

set ::clock_tree_built 1
read_stage 6_route.odb {slow fast}
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Violations from the router's report: type, nets, box
set file [open $pnr/6_route_drc.rpt]
set text [read $file]
close $file
set violations [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)} $text]
puts "[expr {[llength $violations] / 8}] violations in the router's report"

# Stacks of a supply net's vias at a box, with their landing pads, not its rails or straps
proc supply_stack {net x0 y0 x1 y1} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} continue
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
      lappend found $box
    }
  }
  return $found
}

set signal_nets {}
set stacks 0
foreach {match type sources x0 y0 x1 y1 layer} $violations {
  set names {}
  foreach source [split $sources " "] {
    if {[string match net:* $source]} {
      lappend names [string range $source 4 end]
    }
  }
  set supply {}
  set signals {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of a violation is not in the database"
    }
    if {[$net getSigType] in {POWER GROUND}} {
      set supply $net
    } else {
      lappend signals $name
    }
  }

  # A violation between signals or with a macro: route its nets again
  if {$supply eq ""} {
    foreach name $signals {
      dict set signal_nets $name 1
    }
    continue
  }

  # Take out the whole stack in the violation's column, across the rail
  set margin [expr {int(0.5 * $micron)}]
  set boxes [supply_stack $supply [expr {int($x0 * $micron) - $margin}] [expr {int($y0 * $micron) - $margin}] \
    [expr {int($x1 * $micron) + $margin}] [expr {int($y1 * $micron) + $margin}]]
  foreach box $boxes {
    odb::dbSBox_destroy $box
  }
  if {[llength $boxes]} {
    incr stacks
  }
}
puts "$stacks supply stacks taken out, [dict size $signal_nets] signal nets in other violations"

# Leave the other violations for the sign-off's DRC. Two detailed routes on the read-back routed
# database came out of their first iteration with 425 and 454 violations, against 60, and were stopped.
foreach name [dict keys $signal_nets] {
  puts "left for repair: a violation on $name"
}
check_antennas -report_file $pnr/6_eco_antenna.rpt
global_connect
check_supplies

write_stage 6_eco.odb

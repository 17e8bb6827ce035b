# Repair on the routed database
#
# Two parts. First, where the router left a signal wire shorted to a rail's via stack, the stack is
# taken out of the grid (the rail keeps its other stacks); the engine's grid has no stacks in front
# of the SRAM pin edges since the power grid stage, so this should find none there. Second, an ECO on
# extracted parasitics: slew, capacitance and hold repair, which the flow made on global routes
# only, then the changed nets alone are routed again. Unchanged cells stay where they are.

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

  # A violation between signals or with a macro: its nets are routed again below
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

# The top skips the repair for now (eco_repair 0 in its closure settings)
if {[info exists eco_repair] && !$eco_repair} {
  check_antennas -report_file $pnr/6_eco_antenna.rpt
  global_connect
  check_supplies
  write_stage 6_eco.odb
  return
}

# Route detoured clock nets again first, so that the clock arrivals that the rebalancing reads are
# those of the final tree: with TopMetal1 open to clock nets and no capacity held back, then routed
# in detail
if {[info exists clock_detour_factor]} {
  source flow/stages/clock_detours.tcl
  set rerouted [reroute_clock_detours $block $clock_detour_factor $clock_detour_slack $clock_detour_layers \
    clock_detour_eco $clock_layers $layer_adjustments]
  if {$rerouted > 0} {
    detailed_route -output_drc $pnr/6_eco_clock_drc.rpt -droute_end_iter $route_iterations -verbose 1
    global_connect
  }
}

# Extracted parasitics of the routed wires, from a session of its own on the database as this stage
# leaves it so far
write_db $pnr/6_eco_before.odb
exec env EXTRACT_DB=$pnr/6_eco_before.odb EXTRACT_SPEF=$pnr/6_eco_before.spef \
  openroad -no_init -exit -log $pnr/6_eco_extract.log flow/stages/extract.tcl >@ stdout 2>@ stderr
read_extraction $pnr/6_eco_before.spef
foreach corner {slow fast} {
  puts [format "routed before repair %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout

# Each signal net's pins and their cells' places and masters, to find what the repair changed
proc net_signatures {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [net_signatures $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# Repair slew, capacitance and fanout, then hold, on the extracted wires, with global routing
# following the edits with the capacity that the closure settings give the last repair
foreach {layer adjustment} [expr {[info exists touch_layer_adjustments] ? $touch_layer_adjustments : $layer_adjustments}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Nets that the repair changes take estimates on their Steiner trees, and every other net keeps its
# extracted wire. With no source named, the resizer left each changed net without parasitics and
# timed it on wire load models (EST-0027). The global-route source stops repair_design on a routed
# net whose guides miss its pins (RSZ-0074).
est::set_parasitics_src placement

# Pads in front of clock groups that arrive early at both corners, where the closure settings ask
if {[info exists eco_clock_rebalance] && $eco_clock_rebalance} {
  source flow/stages/clock_balance.tcl
  source flow/stages/clock_rebalance.tcl
  rebalance_groups $block [macro_offsets] $balance_buffer $balance_step_fast $balance_step_slow \
    $balance_max_stages $rebalance_tolerance_fast $rebalance_tolerance_slow
  foreach corner {slow fast} {
    puts [format "rebalanced %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
if {[info exists eco_setup_repair] && $eco_setup_repair} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
if {![info exists eco_hold_repair] || $eco_hold_repair} {
  repair_timing -hold -hold_margin $eco_hold_margin \
    {*}[expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
}

# Legalize the new and resized cells around the others, which are held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# Nets whose pins, or whose cells' places or masters, changed lose their wires and are routed again,
# with the nets of the router's other violations
set after [net_signatures $block]
set changed [dict keys $signal_nets]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set changed [lsort -unique $changed]
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "[llength $changed] nets to route again, $new_cells new cells"
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $pnr/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {[check_antennas -report_file $pnr/6_eco_antenna.rpt] > 0} {
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route -output_drc $pnr/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $pnr/6_eco_antenna.rpt
}
global_connect
check_supplies

write_stage 6_eco.odb

# Global routing

source flow/stages/kit.tcl
source flow/$level/closure.tcl

# Time against the built tree from the first read of the constraints
set ::clock_tree_built 1
read_stage 5_cts.odb {slow fast}
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_clock_wire_parasitics
set_propagated_clock [all_clocks]

# Diodes on the nets across a hardened block's edge, whose abstract has no antenna values
if {[info exists block_antennas] && $block_antennas} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $antenna_cell]
  set diodes 0
  proc add_diode {block diode net x y} {
    set name "block_diode_$::diodes"
    set inst [odb::dbInst_create $block $diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    incr ::diodes
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        add_diode $block $diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq $block_master} continue
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode $net $x $y
        }
      }
    }
  }
  puts "$diodes diodes on the nets across the blocks' edges"
  detailed_placement
  check_placement -verbose
  global_connect
}

# Global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $pnr/6_congestion.rpt -verbose
# Detoured clock nets are routed anew before timing is read and repaired
if {[info exists clock_detour_factor]} {
  source flow/stages/clock_detours.tcl
  reroute_clock_detours [ord::get_db_block] $clock_detour_factor $clock_detour_slack $clock_detour_layers \
    clock_detour_groute $clock_layers $layer_adjustments
}
estimate_parasitics -global_routing

# Report timing on the global routes
foreach corner {slow fast} {
  puts [format "global route %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}

# Repair on global-route parasitics, then legalize and reroute what moved
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin \
    {*}[expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $pnr/6_congestion_repair.rpt

# Protect long nets with diodes on the guides
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_supplies

# Report repaired timing on the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "repaired %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area
write_stage 6_groute.odb

# Stop here on a setup miss that detailed routing would only carry forward
set setup_slack [sta::worst_slack -max]
if {$setup_slack < $route_setup_floor} {
  error [format "setup WNS %.3f ns at global route is below %.3f ns" $setup_slack $route_setup_floor]
}

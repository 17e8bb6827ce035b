# Clock tree

source flow/stages/kit.tcl
source flow/$level/closure.tcl

read_stage 4_place.odb {slow fast}
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_clock_wire_parasitics
set block [ord::get_db_block]

# Take the SRAM macros off the clock, each macro's clock pins together
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![info exists early_macros] || [[$inst getMaster] getName] ni $early_macros} continue
  set pins {}
  foreach name $macro_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    lappend pins $iterm
  }
  lappend macro_clocks $pins
}
puts "[llength $macro_clocks] macros taken off the tree"

# Sinks of a clock net through the buffers that placement's repair left on it, which go
proc flatten_clock_net {block net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach iterm $sinks {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $net && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  puts "[llength $buffers] buffers taken off [$net getName], [llength $sinks] sinks"
  return $sinks
}

# Give each region of a long strip its own tap, so that the tree is built in each region
# and the taps hang on chains from the clock pin: the west end, and each engine's two bands
set tree_nets {}
if {[info exists clock_regions] && $clock_regions} {
  set micron [$block getDbUnitsPerMicron]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $block_master && [regexp $block_regexp [$inst getName] -> index]} {
      dict set engines $index [$inst getBBox]
    }
  }
  set west_edge [[dict get $engines 0] xMin]
  set regions {}
  foreach iterm [flatten_clock_net $block [$block findNet $macro_clock_port]] {
    lassign [[$iterm getInst] getLocation] x y
    set region west
    if {$x >= $west_edge} {
      dict for {index box} $engines {
        if {$x >= [$box xMin] - $engine_channel * $micron && $x < [$box xMax] + $engine_channel * $micron / 2} {
          set region [expr {$y < [$box yMin] ? "south" : "north"}]_$index
        }
      }
    }
    dict lappend regions $region $iterm
  }
  dict for {region iterms} $regions {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $iterms] / $micron}] [expr {$sum_y / [llength $iterms] / $micron}]]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $pins -location $location \
      -buffer_name clock_tap_$region -net_name clock_tap_$region
    puts "region $region: [llength $iterms] sinks on a tap at $location"
  }

  # The builder's nets: the taps, every clock gate's output, and the other clocks' roots
  foreach net [$block getNets] {
    if {[string match clock_tap_* [$net getName]]} {
      $net setSigType CLOCK
      lappend tree_nets [$net getName]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  foreach port $other_clock_ports {
    lappend tree_nets [[[$block findBTerm $port] getNet] getName]
  }
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -tree_buf $clock_tree_buffer -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets -dont_use_dummy_load \
  {*}[expr {[llength $tree_nets] ? [list -clk_nets [join $tree_nets]] : {}}]

# Split tree nets over the fanout limit, which the builder leaves at the root of a small gated net
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= $clock_cluster_size} continue
  set loads [lsort -integer -index 0 $loads]
  set net_name [$net getName]
  for {set first 0} {$first < [llength $loads]} {incr first $clock_cluster_size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $clock_cluster_size - 1}]] {
      lappend pins [get_pins "[[lindex $load 1] getName]/[lindex $load 2]"]
    }
    set name clock_split_[$net getId]_[expr {$first / $clock_cluster_size}]
    insert_buffer -buffer_cell $clock_tree_buffer -load_pins $pins -buffer_name $name -net_name $name
  }
  puts "split $net_name over [llength $loads] loads"
}

# Hang a load on a chain of buffers that runs along y first, then along x
proc hang_on_chain {pin_name from_x from_y to_x to_y prefix} {
  set rise [expr {abs($to_y - $from_y)}]
  set run [expr {abs($to_x - $from_x)}]
  set count [expr {int(ceil(($rise + $run) / $::macro_clock_step))}]
  for {set step 0} {$step < $count} {incr step} {
    set along [expr {($rise + $run) * $step / $count}]
    if {$along < $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($along - $rise)}]
      set y $to_y
    }
    insert_buffer -buffer_cell $::macro_clock_buffer -load_pins [get_pins $pin_name] \
      -location [list $x $y] -buffer_name ${prefix}_$step -net_name ${prefix}_$step
  }
  puts "$pin_name hangs on $count buffers"
}

proc center {box} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

if {[llength $macro_clocks]} {
  # Drive the clock from a buffer at its pin. The builder leaves a long unbuffered run from the
  # pin to its root, which the weak port driver makes half a nanosecond late at global route.
  set port_term [$block findBTerm $macro_clock_port]
  lassign [center [$port_term getBBox]] port_x port_y
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set edges [list \
    west [expr {$port_x - [$die xMin] / double($micron)}] east [expr {[$die xMax] / double($micron) - $port_x}] \
    south [expr {$port_y - [$die yMin] / double($micron)}] north [expr {[$die yMax] / double($micron) - $port_y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $edge {
    west { set port_x [expr {$port_x + $core_margin_x + $row_height}] }
    east { set port_x [expr {$port_x - $core_margin_x - $row_height}] }
    south { set port_y [expr {$port_y + $core_margin_y + $row_height}] }
    north { set port_y [expr {$port_y - $core_margin_y - $row_height}] }
  }
  insert_buffer -net $macro_clock_port -buffer_cell $clock_root_buffer -location [list $port_x $port_y] \
    -buffer_name clock_pin_buffer -net_name clock_pin
  set port_buffer [[lindex [[$port_term getNet] getITerms] 0] getInst]
  set clock_pin_net [[$port_buffer findITerm X] getNet]
  puts "[$port_buffer getName] on the $edge edge drives [$clock_pin_net getName]"
  foreach iterm [$clock_pin_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [center [$iterm getBBox]] x y
    if {abs($x - $port_x) + abs($y - $port_y) > $macro_clock_step} {
      hang_on_chain $pin_name $port_x $port_y $x $y clock_pin_[[$iterm getInst] getId]
    }
  }

  # Hang each macro on a chain from the clock pin: in the engine each SRAM, up the spine and along
  # the channel, clocked ahead of its port registers for its long input hold and its read path;
  # at the top each engine, along the south band, clocked ahead by its own tree's latency
  set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  foreach pins $macro_clocks {
    set first [lindex $pins 0]
    $first connect $clock_pin_net
    set inst [$first getInst]
    set pin_name "[$inst getName]/[[$first getMTerm] getName]"
    lassign [center [$first getBBox]] x y
    set y [expr {$y + ($core_middle > $y ? 1 : -1) * $macro_pin_clearance}]
    hang_on_chain $pin_name $port_x $port_y $x $y macro_clock_[$inst getId]
    foreach other [lrange $pins 1 end] {
      $other connect [$first getNet]
    }
  }
}

# Legalize the tree
detailed_placement
check_placement -verbose

write_stage 5_tree.odb

# Balance the branches on global routes
if {$clock_balance} {
  source flow/stages/clock_balance.tcl
  set_propagated_clock [all_clocks]
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # On the strip, the tree's non-default rules stopped the router's maze stage on a clock net (GRT-0183)
  if {[info exists clock_regions] && $clock_regions} {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        $net setNonDefaultRule NULL
      }
    }
  }
  global_route -congestion_iterations 50
  estimate_parasitics -global_routing
  balance_branches $block $balance_min_sinks $early_macros [macro_offsets] $balance_buffer $balance_step_fast $balance_step_slow
  estimate_parasitics -global_routing
  report_branches $block $early_macros [macro_offsets]
  check_placement -verbose
}

# Count the cells on clock nets by master
report_cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    dict incr clock_cells [[[$iterm getInst] getMaster] getName]
  }
}
puts "cells on clock nets: $clock_cells"

# Time against the tree, with port budgets from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_parasitics
set_clock_wire_parasitics
proc tree_parasitics {} {
  if {$::clock_balance} {
    clock_parasitics_from_routes [ord::get_db_block] $::pnr/5_cts_routes
  } else {
    estimate_parasitics -placement
  }
}
tree_parasitics
if {$clock_balance} {
  global_route -start_incremental
}

# Report the tree before repair
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
if {$clock_balance} {
  global_route -end_incremental
}

# Put the new cells on the supplies
global_connect
check_supplies

# Macro clock against the registers in front of it
tree_parasitics
foreach inst [expr {$level eq "engine" ? [get_cells -filter "ref_name =~ RM_IHPSG13_*"] : {}}] {
  foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -to [get_pins -of_objects $inst] \
      -format full_clock_expanded -digits 3
  }
}

# Report repaired timing at each corner
report_clock_skew -digits 3
foreach corner {slow fast} {
  puts [format "%s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

write_stage 5_cts.odb

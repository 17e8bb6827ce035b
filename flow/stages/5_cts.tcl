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

# Sinks of a clock net through the buffers that placement's repair left on it, which go; buffers
# whose names match keep stay as sinks
proc flatten_clock_net {block net {keep {}}} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ($keep eq "" || ![string match $keep [$inst getName]])} {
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
set taps {}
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
    # The west end is tall and its registers sparse, so it has a tap in each third of its height
    set core_box [$block getCoreArea]
    set third [expr {min(2, int(3.0 * ($y - [$core_box yMin]) / ([$core_box yMax] - [$core_box yMin])))}]
    set region west_$third
    if {$x >= $west_edge} {
      dict for {index box} $engines {
        if {$x >= [$box xMin] - $engine_channel * $micron && $x < [$box xMax] + $engine_channel * $micron / 2} {
          set region [expr {$y < [$box yMin] ? "south" : "north"}]_$index
        }
      }
    }
    dict lappend regions $region $iterm
  }
  # Each tap is made here, with names of its own. The builder skips a net that a buffer of its list
  # drives (CTS-0105), and given the taps' nets through a smaller tap it moved some of the west end's
  # registers onto the pin's net, so the trees under the taps are built below, by clustering.
  set tap_master [[ord::get_db] findMaster $clock_root_buffer]
  set port_net [$block findNet $macro_clock_port]
  set taps {}
  dict for {region iterms} $regions {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set tap [odb::dbInst_create $block $tap_master clock_tap_$region]
    # A net named like an instance reads back from SPEF as that instance's pins (STA-1652)
    set tap_net [odb::dbNet_create $block clock_tap_net_$region]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $port_net
    [$tap findITerm X] connect $tap_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tap_net
    }
    $tap setLocation [expr {int($sum_x / [llength $iterms])}] [expr {int($sum_y / [llength $iterms])}]
    $tap setPlacementStatus PLACED
    lappend taps $tap
    puts "region $region: [llength $iterms] sinks on a tap at [list [expr {$sum_x / [llength $iterms] / $micron}] [expr {$sum_y / [llength $iterms] / $micron}]]"
  }
  detailed_placement

  # The builder's nets: the taps, every clock gate's output, and the other clocks' roots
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

# The builder's repair buffers the long wires from the clock pin to the taps at its own spacing:
# take them out, so that each tap hangs on a chain of its own like the engines
if {[llength $tree_nets]} {
  flatten_clock_net $block [$block findNet $macro_clock_port] clock_tap_*
}

# Groups of at most size loads by halving the set across its wider extent
proc cluster_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
  # Split at a multiple of the group size, so that groups come out full
  set groups [expr {int(ceil([llength $loads] / double($size)))}]
  set half [expr {int(ceil($groups / 2.0)) * $size}]
  concat [cluster_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [cluster_loads [lrange $sorted $half end] $size]
}

# A tree under a net by clustering its loads level by level, each group on a buffer at its centre
proc cluster_tree {block net_name size leaf_buffer tree_buffer} {
  set micron [$block getDbUnitsPerMicron]
  set level 0
  while {1} {
    set net [$block findNet $net_name]
    # Clock gates and registers go into groups of their own at the first level, so that each
    # first-level net feeds gated or ungated registers only and the balancing can delay either
    set gates {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      set load [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}] \
        "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$level == 0 && [string match $::clock_gate_cells [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $load
      } else {
        lappend loads $load
      }
    }
    if {[llength $loads] + [llength $gates] <= $size} break
    set index 0
    set groups [cluster_loads $loads $size]
    if {[llength $gates]} {
      set groups [concat $groups [cluster_loads $gates $size]]
    }
    foreach group $groups {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach load $group {
        set sum_x [expr {$sum_x + [lindex $load 0]}]
        set sum_y [expr {$sum_y + [lindex $load 1]}]
        lappend pins [get_pins [lindex $load 2]]
      }
      set name clock_${net_name}_${level}_$index
      insert_buffer -buffer_cell [expr {$level == 0 ? $leaf_buffer : $tree_buffer}] -load_pins $pins \
        -location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] -buffer_name $name -net_name $name
      incr index
    }
    puts "$net_name: level $level, $index buffers"
    incr level
  }
}

if {[llength $taps]} {
  foreach tap $taps {
    # The builder's long-wire repair buffers tap nets too: in run 35's top two repeaters on the south_0
    # tap held 480 of its 711 sinks, which the clustering took for two loads, and the split below then
    # hung 43 and 18 buffers on them, over the fanout limit of 8. They go, so that every sink is clustered.
    flatten_clock_net $block [[$tap findITerm X] getNet] clkbuf_*
    cluster_tree $block [[[$tap findITerm X] getNet] getName] $clock_cluster_size $clock_leaf_buffer $clock_tree_buffer
  }
  foreach net [$block getNets] {
    if {[string match clock_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
}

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

# On the strip, a trunk of buffers runs along each band from the clock pin, and each tap and each
# engine hangs on a short chain from the trunk's nearest buffer. One chain from the pin for each
# tap and engine put thirteen chains into the south band, whose global routes detoured so far that
# the south taps' registers came out 3.5 ns later than on the placement estimate.
proc build_trunks {block pin_net port_x port_y core_middle macro_clocks} {
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set bands [list south [expr {[$core yMin] / double($micron) + $::south_band_height / 2.0}] \
    north [expr {[$core yMax] / double($micron) - $::north_band_height / 2.0}]]

  # The loads: every tap, and each engine's clock pins
  set loads {}
  foreach iterm [$pin_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getBBox]] x y
    lappend loads [list $iterm $x $y {}]
  }
  foreach pins $macro_clocks {
    set first [lindex $pins 0]
    lassign [center [$first getBBox]] x y
    # Just outside the block's edge that holds the pin
    set box [[$first getInst] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set y [expr {$y + ($y < $middle ? -1 : 1) * $::macro_pin_clearance}]
    lappend loads [list $first $x $y [lrange $pins 1 end]]
  }

  foreach {band band_y} $bands {
    set mine {}
    set far $port_x
    foreach load $loads {
      if {($band eq "south") == ([lindex $load 2] < $core_middle)} {
        lappend mine $load
        set far [expr {max($far, [lindex $load 1])}]
      }
    }
    if {![llength $mine]} continue

    # Trunk buffers from the pin across to the band, then along it
    set nodes {}
    set rise [expr {abs($band_y - $port_y)}]
    set run [expr {$far - $port_x}]
    set count [expr {int(ceil(($rise + $run) / $::macro_clock_step))}]
    set net $pin_net
    for {set step 0} {$step <= $count} {incr step} {
      set along [expr {($rise + $run) * $step / $count}]
      if {$along < $rise} {
        set x $port_x
        set y [expr {$port_y + ($band_y > $port_y ? $along : -$along)}]
      } else {
        set x [expr {$port_x + $along - $rise}]
        set y $band_y
      }
      set name clock_trunk_${band}_$step
      set inst [odb::dbInst_create $block $master $name]
      set out [odb::dbNet_create $block ${name}_net]
      $out setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      $inst setLocation [expr {int($x * $micron)}] [expr {int($y * $micron)}]
      $inst setPlacementStatus PLACED
      lappend nodes [list $x $y ${name}_net]
      set net $out
    }
    puts "$band trunk: [llength $nodes] buffers to x [format %.1f $far]"

    # Each load on the nearest trunk buffer, by a chain of its own
    foreach load $mine {
      lassign $load iterm x y others
      set best ""
      set best_distance 1e12
      foreach node $nodes {
        set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
        if {$distance < $best_distance} {
          set best $node
          set best_distance $distance
        }
      }
      lassign $best node_x node_y node_net
      $iterm disconnect
      $iterm connect [$block findNet $node_net]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$best_distance > $::macro_clock_step} {
        hang_on_chain $pin_name $node_x $node_y $x $y clock_branch_[[$iterm getInst] getId]
      }
      foreach other $others {
        $other connect [$iterm getNet]
      }
      puts "$pin_name on $node_net, [format %.0f $best_distance] um away"
    }
  }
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
  set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  if {[llength $taps]} {
    build_trunks $block $clock_pin_net $port_x $port_y $core_middle $macro_clocks
  }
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
  foreach pins [expr {[llength $taps] ? {} : $macro_clocks}] {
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
  # Detoured tree nets are routed anew before the balancing reads their latency
  if {[info exists clock_detour_factor]} {
    source flow/stages/clock_detours.tcl
    reroute_clock_detours $block $clock_detour_factor $clock_detour_slack $clock_detour_layers clock_detour_cts \
      $clock_layers $layer_adjustments
  }
  estimate_parasitics -global_routing
  if {[info exists clock_regions] && $clock_regions} {
    balance_regions $block [macro_offsets] $balance_buffer $balance_step_fast $balance_step_slow $balance_max_stages
  } else {
    balance_branches $block $balance_min_sinks $early_macros [macro_offsets] $balance_buffer $balance_step_fast $balance_step_slow
  }
  estimate_parasitics -global_routing
  if {[info exists clock_regions] && $clock_regions} {
    report_regions $block [macro_offsets]
  } else {
    report_branches $block $early_macros [macro_offsets]
  }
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

# Clock nets that detour on their global routes
#
# Under congestion the global router can take a short clock net far round a hardened block: in run 20
# a register-file tree net with 8 loads within 400 um got 8,993 um of guides round engine 0 in the
# clock-tree stage, and the balancing then padded every other branch to that net's 11.97 ns. These
# procedures find such nets and route them anew.

# Clock nets whose global route runs far outside their pins' box, with that box's and the route's
# half perimeters in um
proc detoured_clock_nets {block factor slack} {
  set micron [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set guides [$net getGuides]
    if {[llength $guides] == 0} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set gx {}
    set gy {}
    foreach guide $guides {
      set box [$guide getBox]
      lappend gx [$box xMin] [$box xMax]
      lappend gy [$box yMin] [$box yMax]
    }
    set pins [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    set route [expr {double([tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]) / $micron}]
    if {$route > $factor * $pins + $slack} {
      lappend found [list [$net getName] $pins $route]
    }
  }
  return $found
}

# Route detoured clock nets anew within the current global route. Global routing takes no new route
# for a net edited from Tcl, so each detoured net's loads move to a new net behind a buffer at its
# driver (named prefix_N, its net prefix_net_N), which the incremental route routes with the given
# clock layers and no capacity held back. The layers and adjustments given last are set again
# afterwards. Routed wires of the detoured nets are dropped. Returns how many nets were routed anew.
proc reroute_clock_detours {block factor slack layers prefix restore_clock_layers restore_adjustments} {
  set micron [$block getDbUnitsPerMicron]
  set detoured [detoured_clock_nets $block $factor $slack]
  foreach item $detoured {
    puts [format "detoured clock net %s: pins %.0f um, route %.0f um" {*}$item]
  }
  if {[llength $detoured] == 0} {
    puts "no clock net detoured"
    return 0
  }
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $layers
  foreach {layer adjustment} $restore_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
  }
  global_route -start_incremental
  set index 0
  foreach item $detoured {
    set net [$block findNet [lindex $item 0]]
    set driver [$net getFirstOutput]
    # A net that a port drives has no cell to copy: it is left as it is and reported below
    if {$driver eq "NULL"} {
      puts "detoured clock net [lindex $item 0] has no driving cell"
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    insert_buffer -load_pins $loads -buffer_cell [[[$driver getInst] getMaster] getName] -location [list $x $y] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  foreach net [$block getNets] {
    if {[string match ${prefix}_net_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }

  # Legalize the new buffers around the placed cells, and drop the old wires
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach item $detoured {
    set wire [[$block findNet [lindex $item 0]] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set after [detoured_clock_nets $block $factor $slack]
  foreach item $after {
    puts [format "still detoured %s: pins %.0f um, route %.0f um" {*}$item]
  }
  puts "$index clock nets routed anew, [llength $after] still detoured"
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $restore_clock_layers
  foreach {layer adjustment} $restore_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  return $index
}

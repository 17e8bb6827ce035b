# Clock balancing on global routes
#
# The tree builder balances its branches on estimated wires. Where a tree net must detour round a
# macro, global routing makes it longer, and the branches behind the clock gates come out later
# than the ungated registers. These procedures measure each branch on global routes and delay the
# early ones with buffer chains at their roots.

# Sink count and groups under every clock net, bottom up
proc clock_subtrees {block} {
  set below {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    dict set below [$net getId] {}
  }
  # Walk up from each sink, naming its group by the first clock gate above it
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[is_tree_cell $master]} continue
      set path [clock_path_up $iterm]
      set group [lindex $path end]
      foreach up [lrange $path 0 end-1] {
        dict lappend below $up [list $group [$iterm getInst] [[$iterm getMTerm] getName]]
      }
    }
  }
  return $below
}

# Buffers, inverters and clock gates are tree cells, everything else is a sink
proc is_tree_cell {master} {
  set name [$master getName]
  expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] || [string match $::clock_gate_cells $name]}
}

# Net ids from a sink up to the port, then the group's name: the first clock gate above the sink
proc clock_path_up {iterm} {
  set path {}
  set group port
  set net [$iterm getNet]
  while {1} {
    lappend path [$net getId]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match $::clock_gate_cells [[$inst getMaster] getName]]} {
      if {$group eq "port"} {
        set group [$inst getName]
      }
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  lappend path $group
  return $path
}

# Nets that feed one group only, right below a net that feeds several
proc branch_roots {block below} {
  set roots {}
  dict for {id sinks} $below {
    set groups [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    if {[llength $groups] != 1} continue
    set net [odb::dbNet_getNet $block $id]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match $::clock_gate_cells [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set above [[$input getNet] getId]
    if {![dict exists $below $above]} continue
    set above_groups [lsort -unique [lmap sink [dict get $below $above] {lindex $sink 0}]]
    if {[llength $above_groups] > 1} {
      lappend roots $id
    }
  }
  return $roots
}

# Latency of every register clock pin of the balanced clock by name, from the constraints' arrival helper
proc sink_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne $::macro_clock_port} continue
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] $corners
    }
  }
  return $found
}

# Mean latency of a branch's sinks at a corner
proc branch_latency {latencies sinks corner} {
  set total 0.0
  set count 0
  foreach sink $sinks {
    set pin [string map {\\ {}} "[[lindex $sink 1] getName]/[lindex $sink 2]"]
    if {[dict exists $latencies $pin $corner]} {
      set total [expr {$total + [dict get $latencies $pin $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  expr {$total / $count * 1e9}
}

# Latency inside each hardened block from its views, as {master {fast ns slow ns}}. The late clock
# tree path is the block's registers; the early one is its SRAMs, which are clocked ahead of them.
proc macro_offsets {} {
  if {![info exists ::block_master]} {
    return {}
  }
  set offsets {}
  foreach corner {fast slow} {
    set file [open $::env(ENGINE_VIEWS)/engine_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
      error "no max_clock_tree_path in $::env(ENGINE_VIEWS)/engine_$corner.lib"
    }
    dict set offsets $::block_master $corner $value
  }
  puts "latency inside the blocks: $offsets"
  return $offsets
}

# Every branch's root net, sink count, group and mean latency at both corners on the current
# parasitics. A branch that ends on one hardened block counts the block's own latency too.
proc measure_branches {block macro_masters offsets} {
  set latencies [sink_latencies]
  set below [clock_subtrees $block]
  set branches {}
  foreach id [branch_roots $block $below] {
    set sinks [dict get $below $id]
    set fast [branch_latency $latencies $sinks fast]
    set slow [branch_latency $latencies $sinks slow]
    if {$fast eq "" || $slow eq ""} continue
    set macro 1
    foreach sink $sinks {
      if {[[[lindex $sink 1] getMaster] getName] ni $macro_masters} {
        set macro 0
      }
    }
    set master [[[lindex $sinks 0 1] getMaster] getName]
    if {$macro && [dict exists $offsets $master]} {
      set fast [expr {$fast + [dict get $offsets $master fast]}]
      set slow [expr {$slow + [dict get $offsets $master slow]}]
      set macro 0
      set count block
    } else {
      set count [llength $sinks]
    }
    lappend branches [list $id $count $fast $slow [lindex $sinks 0 0] $macro [[lindex $sinks 0 1] getLocation]]
  }
  return $branches
}

# Chain length that brings a branch nearest the target at both corners, the slow residual
# counted in fast-corner units since every cell is slower there by the buffer's ratio
proc chain_length {fast slow target_fast target_slow step_fast step_slow} {
  set ratio [expr {$step_slow / $step_fast}]
  set best 0
  set best_cost 1e9
  for {set stages 0} {$stages <= 40} {incr stages} {
    set cost [expr {max(abs($fast + $stages * $step_fast - $target_fast), \
      abs($slow + $stages * $step_slow - $target_slow) / $ratio)}]
    if {$cost < $best_cost - 1e-6} {
      set best $stages
      set best_cost $cost
    }
  }
  return $best
}

# Delay the early branches towards the latest large one with buffer chains at their roots. The
# SRAM macros follow the ungated registers in front of them, so that they stay ahead by
# the same amount. A hardened block's branch counts the block's own latency. Global routes must be current, and are updated incrementally around the edits.
# (branch count of sinks from which a branch sets the target, SRAM masters, buffer, its delay at
# the fast and the slow corner)
proc balance_branches {block min_sinks macro_masters offsets buffer step_fast step_slow} {
  set branches [measure_branches $block $macro_masters $offsets]

  # Target from the latest large branch or block, in each region of a strip
  set targets {}
  foreach branch $branches {
    lassign $branch id count fast slow group macro location
    set region [branch_region $block $location]
    if {![dict exists $targets $region]} {
      dict set targets $region {0.0 0.0}
    }
    if {($count eq "block" || $count >= $min_sinks || $region ne "all") && $fast > [lindex [dict get $targets $region] 0]} {
      dict set targets $region [list $fast $slow]
    }
  }
  lassign [lindex [dict values $targets] 0] target_fast target_slow

  # Ungated registers' chain length, which the macros in front of them follow
  set ungated 0
  foreach branch $branches {
    lassign $branch id count fast slow group macro
    if {$group eq "port" && !$macro && $count ne "block" && $count >= $min_sinks} {
      set ungated [chain_length $fast $slow $target_fast $target_slow $step_fast $step_slow]
    }
  }

  # Insert on the placement estimate, so that each insertion does not reroute incrementally
  estimate_parasitics -placement
  global_route -start_incremental
  set inserted 0
  set micron [$block getDbUnitsPerMicron]
  foreach branch $branches {
    lassign $branch id count fast slow group macro location
    lassign [dict get $targets [branch_region $block $location]] target_fast target_slow
    set stages [expr {$macro ? $ungated : [chain_length $fast $slow $target_fast $target_slow $step_fast $step_slow]}]
    set net [odb::dbNet_getNet $block $id]
    set name [$net getName]
    puts [format "branch %-48s %5s sinks  fast %.3f  slow %.3f  %d buffers" $name $count $fast $slow $stages]
    if {$stages == 0} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      # Spread a long chain over a few rows beside its driver
      set along [expr {$x / double($micron) + ($stage % 8) * 6.0}]
      set across [expr {$y / double($micron) + ($stage / 8) * 3.78}]
      insert_buffer -net $name -buffer_cell $buffer -location [list $along $across] \
        -buffer_name clock_balance_${id}_$stage -net_name clock_balance_${id}_$stage
      incr inserted
    }
  }

  # Mark the chains' nets as clock nets, legalize, and route what changed
  foreach net [$block getNets] {
    if {[string match clock_balance_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  detailed_placement
  global_route -end_incremental
  dict for {region target} $targets {
    puts [format "target in %s %.3f ns fast, %.3f ns slow" $region {*}$target]
  }
  puts "$inserted balancing buffers"
}

# Region of a branch from one sink's place: the whole block, or on a strip with regional taps the
# west end or the engine whose bands or pins hold it. Each engine's registers set its region's target.
proc branch_region {block location} {
  if {![info exists ::clock_regions] || !$::clock_regions} {
    return all
  }
  lassign $location x y
  set micron [$block getDbUnitsPerMicron]
  if {![info exists ::engine_spans]} {
    set ::engine_spans {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $::block_master || ![regexp $::block_regexp [$inst getName] -> index]} continue
      set box [$inst getBBox]
      dict set ::engine_spans $index [list [expr {[$box xMin] - $::engine_channel * $micron}] [expr {[$box xMax] + $::engine_channel * $micron / 2}]]
    }
  }
  dict for {index span} $::engine_spans {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} {
      return engine_$index
    }
  }
  return west
}

# Branch latencies after balancing
proc report_branches {block macro_masters offsets} {
  foreach branch [measure_branches $block $macro_masters $offsets] {
    lassign $branch id count fast slow
    puts [format "balanced %-48s %5s sinks  fast %.3f  slow %.3f" [[odb::dbNet_getNet $block $id] getName] $count $fast $slow]
  }
}

# Clock nets' parasitics from the current global routes beside the placement estimate of the rest,
# so that repair sees the routed skew without rerouting each net that it changes
proc clock_parasitics_from_routes {block spef_base} {
  estimate_parasitics -global_routing -spef_file $spef_base.spef
  set names [open $spef_base.clock_nets w]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      puts $names [$net getName]
    }
  }
  close $names
  estimate_parasitics -placement
  foreach corner {slow fast} {
    exec python3 flow/stages/clock_spef.py $spef_base.clock_nets ${spef_base}_$corner.spef ${spef_base}_clock_$corner.spef
    read_spef -corner $corner ${spef_base}_clock_$corner.spef
  }
}

# Balancing a strip with regional taps. Every region's registers and every engine's own registers
# are brought to one target, the latest of them, so that paths between regions see no skew from the
# chains along the strip. Each tap is delayed towards the target from the mean of its ungated
# registers, each gated branch towards the ungated registers of its own tap, and each engine from
# its clock pin's arrival plus the latency inside it, which its views give.

# The tap above a clock net, or "" where the path reaches the port first
proc tap_above {block id} {
  set net [odb::dbNet_getNet $block $id]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clock_tap_* [$inst getName]]} {
      return [$inst getName]
    }
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match $::clock_gate_cells $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Buffers that bring a latency nearest the target at both corners, up to a limit
proc region_chain {fast slow target_fast target_slow step_fast step_slow max_stages} {
  set ratio [expr {$step_slow / $step_fast}]
  set best 0
  set best_cost 1e9
  for {set stages 0} {$stages <= $max_stages} {incr stages} {
    set cost [expr {max(abs($fast + $stages * $step_fast - $target_fast), \
      abs($slow + $stages * $step_slow - $target_slow) / $ratio)}]
    if {$cost < $best_cost - 1e-6} {
      set best $stages
      set best_cost $cost
    }
  }
  return $best
}

# A chain of buffers in front of a net's loads, beside the net's driver
proc insert_chain {block net_name stages buffer prefix} {
  set micron [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$x / double($micron) + ($stage % 8) * 6.0}]
    set across [expr {$y / double($micron) + ($stage / 8) * 3.78}]
    insert_buffer -net $net_name -buffer_cell $buffer -location [list $along $across] \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage
  }
}

# A chain of buffers right in front of one pin, beside it; the net that drives the pin may be a
# trunk's, whose other loads must not wait
proc insert_chain_at_pin {block pin_name stages buffer prefix} {
  set micron [$block getDbUnitsPerMicron]
  set split [string last / $pin_name]
  set iterm [[$block findInst [string range $pin_name 0 [expr {$split - 1}]]] findITerm [string range $pin_name [expr {$split + 1}] end]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$x + ($stage % 8) * 6.0}]
    set across [expr {$y + ($stage / 8) * 3.78}]
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $buffer -location [list $along $across] \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage
  }
}

# The highest nets under a tap that feed one group only (the ungated registers, or one clock gate's)
proc region_roots {block below net} {
  set groups [lsort -unique [lmap sink [dict get $below [$net getId]] {lindex $sink 0}]]
  if {[llength $groups] <= 1} {
    return [list [$net getId]]
  }
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell [$inst getMaster]]} continue
    set out [[$inst findITerm [expr {[string match $::clock_gate_cells [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet]
    if {$out eq "NULL" || ![dict exists $below [$out getId]]} continue
    set roots [concat $roots [region_roots $block $below $out]]
  }
  return $roots
}

proc balance_regions {block offsets buffer step_fast step_slow max_stages} {
  set latencies [sink_latencies]
  set below [clock_subtrees $block]
  set roots {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} {
      set roots [concat $roots [region_roots $block $below [[$inst findITerm X] getNet]]]
    }
  }

  # Branches under each tap: the ungated registers of each first-level net of the tap's tree and
  # each gated branch. A tap's reference is its latest branch of at least min_sinks registers.
  set branches {}
  set references {}
  foreach id $roots {
    set sinks [dict get $below $id]
    set fast [branch_latency $latencies $sinks fast]
    set slow [branch_latency $latencies $sinks slow]
    if {$fast eq ""} continue
    set tap [tap_above $block $id]
    if {$tap eq ""} {
      # The tap's own net
      set tap [[[[odb::dbNet_getNet $block $id] getFirstOutput] getInst] getName]
    }
    lappend branches [list $id $tap $fast $slow [llength $sinks] [lindex $sinks 0 0]]
    if {$tap ne "" && [llength $sinks] >= $::balance_region_min_sinks} {
      if {![dict exists $references $tap] || $fast > [lindex [dict get $references $tap] 0]} {
        dict set references $tap [list $fast $slow]
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name] && ![dict exists $references $name]} {
      foreach branch $branches {
        if {[lindex $branch 1] eq $name && (![dict exists $references $name] || [lindex $branch 2] > [lindex [dict get $references $name] 0])} {
          dict set references $name [lrange $branch 2 3]
        }
      }
    }
  }

  # Engines: clock pin arrival and the latency inside
  set engines {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $offsets $master]} continue
    set pin [string map {\\ {}} "[$inst getName]/$::macro_clock_port"]
    if {![dict exists $latencies $pin fast]} {
      error "no clock arrival at $pin"
    }
    set fast [expr {[dict get $latencies $pin fast] * 1e9 + [dict get $offsets $master fast]}]
    set slow [expr {[dict get $latencies $pin slow] * 1e9 + [dict get $offsets $master slow]}]
    dict set engines [$inst getName] [list $fast $slow]
  }

  # The target: the latest engine or tap reference at the fast corner
  set target {0.0 0.0}
  foreach candidate [concat [dict values $engines] [dict values $references]] {
    if {[lindex $candidate 0] > [lindex $target 0]} {
      set target $candidate
    }
  }
  lassign $target target_fast target_slow
  puts [format "balancing target %.3f ns fast, %.3f ns slow" $target_fast $target_slow]

  # Insert on the placement estimate, so that each insertion does not reroute incrementally
  estimate_parasitics -placement
  global_route -start_incremental
  set inserted 0
  dict for {name engine} $engines {
    lassign $engine fast slow
    set stages [region_chain $fast $slow $target_fast $target_slow $step_fast $step_slow $max_stages]
    puts [format "engine %-12s fast %.3f  slow %.3f  %d buffers" $name $fast $slow $stages]
    insert_chain_at_pin $block $name/$::macro_clock_port $stages $buffer clock_balance_[string map {/ _} $name]
    incr inserted $stages
  }
  dict for {name reference} $references {
    lassign $reference fast slow
    set stages [region_chain $fast $slow $target_fast $target_slow $step_fast $step_slow $max_stages]
    puts [format "tap %-24s reference fast %.3f  slow %.3f  %d buffers" $name $fast $slow $stages]
    insert_chain_at_pin $block $name/A $stages $buffer clock_balance_$name
    incr inserted $stages
  }
  foreach branch $branches {
    lassign $branch id tap fast slow count group
    if {$tap eq ""} {
      lassign $target reference_fast reference_slow
    } else {
      lassign [dict get $references $tap] reference_fast reference_slow
    }
    set stages [region_chain $fast $slow $reference_fast $reference_slow $step_fast $step_slow $max_stages]
    set name [[odb::dbNet_getNet $block $id] getName]
    puts [format "branch %-48s %5d sinks (%s) under %s  fast %.3f  slow %.3f  %d buffers" $name $count $group $tap $fast $slow $stages]
    insert_chain $block $name $stages $buffer clock_balance_$id
    incr inserted $stages
  }

  # Mark the chains' nets as clock nets, legalize, and route what changed
  foreach net [$block getNets] {
    if {[string match clock_balance_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  detailed_placement
  global_route -end_incremental
  puts "$inserted balancing buffers"
}

# Each tap's ungated registers and each engine's registers after balancing
proc report_regions {block offsets} {
  set latencies [sink_latencies]
  set below [clock_subtrees $block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clock_tap_* $name]} {
      set sinks {}
      foreach sink [dict get $below [[[$inst findITerm X] getNet] getId]] {
        if {[lindex $sink 0] eq "port"} {
          lappend sinks $sink
        }
      }
      set fast [branch_latency $latencies $sinks fast]
      set slow [branch_latency $latencies $sinks slow]
      if {$fast ne ""} {
        puts [format "balanced tap %-24s %5d ungated sinks  fast %.3f  slow %.3f" $name [llength $sinks] $fast $slow]
      }
    } elseif {[dict exists $offsets [[$inst getMaster] getName]]} {
      set pin [string map {\\ {}} "$name/$::macro_clock_port"]
      set master [[$inst getMaster] getName]
      puts [format "balanced engine %-12s fast %.3f  slow %.3f" $name \
        [expr {[dict get $latencies $pin fast] * 1e9 + [dict get $offsets $master fast]}] \
        [expr {[dict get $latencies $pin slow] * 1e9 + [dict get $offsets $master slow]}]]
    }
  }
}

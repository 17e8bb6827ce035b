# Clock rebalancing on the routed database
#
# The tree stage balances on global routes with one pad buffer, whose delay grows 2.4 times from the
# fast to the slow corner. A branch whose latency is mostly wire grows less, so a branch matched at
# one corner can sit nanoseconds early at the other. On extracted parasitics, each group of sinks
# that arrives early at both corners gets a chain of pads in front of its root: a clock gate's
# clock pin, a tap's input or an engine's clock pin. Needs clock_balance.tcl.

# Sinks by group: a gated group is named by its gate, an ungated one by its tap, an engine by itself
proc group_sinks {block} {
  set groups {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_tree_cell $master]} continue
      if {[$master isBlock]} {
        set group [$inst getName]
      } else {
        set group [lindex [clock_path_up $iterm] end]
        if {$group eq "port"} {
          set group [tap_above $block [$net getId]]
        }
      }
      if {$group eq ""} continue
      dict lappend groups $group [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  return $groups
}

# Mean latency of each group at both corners, an engine's with the latency inside it
proc group_latencies {block groups offsets} {
  set latencies [sink_latencies]
  set means {}
  dict for {group sinks} $groups {
    set fast 0.0
    set slow 0.0
    set count 0
    foreach sink $sinks {
      lassign $sink inst_name pin
      set name [string map {\\ {}} "$inst_name/$pin"]
      if {![dict exists $latencies $name fast]} continue
      set master [[[$block findInst $inst_name] getMaster] getName]
      set inside {fast 0.0 slow 0.0}
      if {[dict exists $offsets $master]} {
        set inside [dict get $offsets $master]
      }
      set fast [expr {$fast + [dict get $latencies $name fast] * 1e9 + [dict get $inside fast]}]
      set slow [expr {$slow + [dict get $latencies $name slow] * 1e9 + [dict get $inside slow]}]
      incr count
    }
    if {$count > 0} {
      dict set means $group [list [expr {$fast / $count}] [expr {$slow / $count}] $count]
    }
  }
  return $means
}

# Median over the sinks, each group's mean standing for its sinks
proc weighted_median {means index} {
  set values {}
  dict for {group mean} $means {
    lappend values [list [lindex $mean $index] [lindex $mean 2]]
  }
  set values [lsort -real -index 0 $values]
  set total 0
  foreach value $values {
    incr total [lindex $value 1]
  }
  set seen 0
  foreach value $values {
    incr seen [lindex $value 1]
    if {2 * $seen >= $total} {
      return [lindex $value 0]
    }
  }
  error "no clock sinks to rebalance"
}

# Pads in front of every group that is early at both corners by more than the tolerances.
# Returns the number of pads; with apply 0 it only reports.
proc rebalance_groups {block offsets buffer step_fast step_slow max_stages tolerance_fast tolerance_slow {apply 1}} {
  set means [group_latencies $block [group_sinks $block] $offsets]
  set target_fast [weighted_median $means 0]
  set target_slow [weighted_median $means 1]
  puts [format "median sink latency %.3f ns fast, %.3f ns slow" $target_fast $target_slow]
  set inserted 0
  dict for {group mean} $means {
    lassign $mean fast slow count
    if {$fast > $target_fast - $tolerance_fast || $slow > $target_slow - $tolerance_slow} continue
    set stages [region_chain $fast $slow $target_fast $target_slow $step_fast $step_slow $max_stages]
    if {$stages == 0} continue

    # Root pin of the group
    set master [[[$block findInst $group] getMaster] getName]
    if {[string match $::clock_gate_cells $master]} {
      set pin $group/CLK
    } elseif {[dict exists $offsets $master]} {
      set pin $group/$::macro_clock_port
    } else {
      set pin $group/A
    }
    puts [format "group %-40s %5d sinks  fast %.3f  slow %.3f  %d pads at %s" $group $count $fast $slow $stages $pin]
    if {$apply} {
      insert_chain_at_pin $block $pin $stages $buffer clock_rebalance_[string map {/ _ . _} $group]
    }
    incr inserted $stages
  }

  # Pad nets are clock nets
  foreach net [$block getNets] {
    if {[string match clock_rebalance_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts "$inserted rebalancing pads"
  return $inserted
}

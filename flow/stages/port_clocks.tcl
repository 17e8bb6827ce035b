# Port registers' clock arrival, on the routed database
#
# The sign-off holds each register on a port path to within 500 ps of the mean clock arrival of all
# registers at every corner (3% of the period, or 500 ps, in a design with macros): the top's budget
# for the port counts from that mean. These procedures find the port registers that arrive later than
# the mean by more than the closure settings' window, and move each leaf's late port registers behind
# a new leaf buffer fed from the nearest net up their tree whose arrival brings them inside the window.
# They read the parasitics loaded and the constraints' own arrival helper (::clock_arrival), which
# takes each register's latency midway between its early and late arrival. Sourced by the repair
# stage on the routed database.

# Instances of the registers on a path from an input port (clocks aside) or to an output port, found
# through the netlist: forward from each input through the cells up to the first registers, and back
# from each output to the registers that drive it (OpenSTA's all_fanout over every input had not ended
# after eight minutes on the routed engine). Inputs that the constraints hold constant, named by the
# caller, start no path. Names are without escapes.
proc port_register_cells {block constant_ports} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    dict set registers [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] 1
  }
  set clocks {}
  foreach port [all_inputs] {
    dict set clocks [get_full_name $port] 1
  }
  foreach port [all_inputs -no_clocks] {
    dict unset clocks [get_full_name $port]
  }
  # Cell arcs that the constraints' case analysis turns off, as instance, from pin, to pin: the
  # reset synchronizer's bypass mux, whose select scan_mode holds, carries no path from the reset pin
  sta::redirect_string_begin
  report_disabled_edges
  set text [sta::redirect_string_end]
  set disabled {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) (\S+) (\S+) constant} $line -> inst from to] && [string first / $from] < 0} {
      dict set disabled [string map {\\ {}} $inst] $from $to 1
    }
  }
  set found {}
  set seen {}
  set nets {}
  set back {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      if {![dict exists $clocks [$bterm getName]] && [$bterm getName] ni $constant_ports} {
        lappend nets $net
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      lappend back $net
    }
  }
  # Forward from the inputs, through data pins only: a clock gate's enable does not reach the
  # registers behind it on a port path
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [string map {\\ {}} [$inst getName]]
      if {[dict exists $registers $name]} {
        dict set found $name 1
        continue
      }
      if {[string match $::clock_gate_cells [[$inst getMaster] getName]]} continue
      set from [[$iterm getMTerm] getName]
      if {[dict exists $seen $name $from]} continue
      dict set seen $name $from 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $disabled $name $from [[$out getMTerm] getName]]} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  # Back from the outputs
  set seen {}
  while {[llength $back]} {
    set back [lassign $back net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $registers $name]} {
      dict set found $name 1
      continue
    }
    set to [[$driver getMTerm] getName]
    if {[dict exists $seen $name $to]} continue
    dict set seen $name $to 1
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND CLOCK}
          && ![dict exists $disabled $name [[$in getMTerm] getName] $to]} {
        lappend back [$in getNet]
      }
    }
  }
  return [dict keys $found]
}

# {clock pin name {corner ns}} for every register, and the mean at each corner, of the clock
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "no propagated arrival for $clock: the tree must be built and the clock propagated"
  }
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::get_full_name $pin] [dict map {corner seconds} $corners {expr {$seconds * 1e9}}]
  }
  return [list $arrivals [dict map {corner seconds} $means {expr {$seconds * 1e9}}]]
}

# The worst distance of the port registers from the mean at each corner, and the pins beyond the window
proc report_port_arrivals {label clock cells window} {
  lassign [register_arrivals $clock] arrivals means
  # Each register's clock pin by its instance's name
  set pin_of {}
  foreach pin [dict keys $arrivals] {
    dict set pin_of [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]] $pin
  }
  set late {}
  dict for {corner mean} $means {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach cell $cells {
      if {![dict exists $pin_of $cell]} continue
      set pin [dict get $pin_of $cell]
      if {![dict exists $arrivals $pin $corner]} continue
      set off [expr {[dict get $arrivals $pin $corner] - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin $pin
      }
      if {abs($off) > $window} {
        incr over
        if {$off > 0} {
          dict set late $pin 1
        }
      }
    }
    puts [format "%s: port registers at %s, mean %.3f ns, worst %+.3f ns at %s, %d of %d beyond %.3f ns" \
      $label $corner $mean $worst $worst_pin $over [llength $cells] $window]
  }
  return [list [dict keys $late] $arrivals $means]
}

# The clock arrival at a pin at a corner in ns, midway between early and late, on the rising edge
proc pin_arrival {pin_name clock corner} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times $clock $corner]} {
    error "no arrival of $clock at $pin_name at $corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e9}]
}

# The tree nets above a register clock pin, nearest first, each with the input pin of the path's own
# buffer on it: {net input_pin_name} from the leaf's input net up to the clock's root
proc tree_nets_above {iterm} {
  set found {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
    lappend found [list $net [string map {\\ {}} "[$inst getName]/A"]]
  }
  return $found
}

# Move each leaf's late port registers behind a new leaf buffer on the nearest net above whose arrival
# at the path's buffer, plus the old leaf stage's delay, lands within the target of the mean at the
# slow corner, and which has room for one more load under the fanout limit. Returns the count moved.
proc move_late_port_registers {block clock late arrivals means target buffer fanout_limit max_levels prefix} {
  set micron [$block getDbUnitsPerMicron]
  set mean [dict get $means slow]
  # Late clock pins by their leaf net
  set by_leaf {}
  foreach pin $late {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict lappend by_leaf [[$iterm getNet] getId] $pin
  }
  set moved 0
  set index 0
  dict for {leaf_id pins} $by_leaf {
    set first [sta::sta_to_db_pin [get_pins [lindex $pins 0]]]
    set leaf_net [$first getNet]
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set above [tree_nets_above $first]
    if {![llength $above]} {
      puts "[lindex $pins 0]: no buffer above on the tree, left as it is"
      continue
    }
    # The old leaf stage: from the leaf buffer's input to the latest of the pins
    set latest 0.0
    foreach pin $pins {
      set latest [expr {max($latest, [dict get $arrivals $pin slow])}]
    }
    set leaf_input [pin_arrival [lindex [lindex $above 0] 1] $clock slow]
    set stage [expr {$latest - $leaf_input}]
    set chosen ""
    foreach item [lrange $above 1 $max_levels] {
      lassign $item net input_pin
      set estimate [expr {[pin_arrival $input_pin $clock slow] + $stage}]
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      puts [format "  %s: %s, %d loads, estimate %.3f ns against the mean %.3f" [lindex $pins 0] [$net getName] $loads $estimate $mean]
      if {$loads >= $fanout_limit} continue
      if {$estimate <= $mean + $target} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      puts "[llength $pins] late port registers on [$leaf_net getName]: no net above with room that brings them within [format %.3f $target] ns, left as they are"
      continue
    }
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      set box [[[sta::sta_to_db_pin [get_pins $pin]] getInst] getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set master [[ord::get_db] findMaster $buffer]
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $chosen
    [$inst findITerm X] connect $out
    $inst setLocation [expr {int($xs / [llength $pins])}] [expr {int($ys / [llength $pins])}]
    $inst setPlacementStatus PLACED
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      $iterm disconnect
      $iterm connect $out
    }
    puts "[llength $pins] late port registers moved from [$leaf_net getName] ([$leaf_driver getName]) to $name on [$chosen getName]"
    # A leaf left driving nothing goes, with its net
    set left 0
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr left
      }
    }
    if {$left == 0} {
      foreach iterm [$leaf_driver getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $leaf_driver
      odb::dbNet_destroy $leaf_net
      puts "  the old leaf drove nothing else and is taken out"
    }
    incr moved [llength $pins]
    incr index
  }
  return $moved
}

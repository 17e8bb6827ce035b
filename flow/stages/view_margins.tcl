# Sign-off derates in a timing view, written over write_timing_model's own figures
#
# write_timing_model sets the constraints' derates aside while it builds the model, and gives
# each clocked output one table, from the output's latest arrival. Flat timing and the
# sign-off's timing of the block itself hold both derates, so a view taken as written reads the
# block's port paths better than the block times them:
# - a hold check at an input lacks the late derate on the block's capture clock and the early
#   derate on its data (in run 35's engine, 0.075 ns on sample_data[15] at the fast corner);
# - a setup check lacks the same two derates the other way round;
# - a clock-to-output arc at the fast corner, the corner that the top repairs and signs off
#   hold at, gives the latest arrival where hold wants the earliest (1.421 ns against 1.301 ns
#   derated on dump_data[4] in run 35's engine, of which the top's early derate takes back 0.071).
# This writes each check's figure again from the block's own session with its derates, and at
# the fast corner moves each clock-to-output table so that the top's early cell derate on it
# gives the block's earliest derated arrival. The slow and typical views keep the latest
# arrival, which the top's late derate scales as the block does. The fast view's clock-to-output
# arcs are then early for setup too (0.053 ns on dump_data[4]: 1.05 times the moved 1.370 ns against
# the block's latest derated 1.492 ns); the top's fast-corner setup slack is several nanoseconds, and
# flat timing reads setup on the netlists themselves.
#
# Before writing, each check is read again without derates and must equal the model's own
# figure to 1 ps, so that the measurement is seen to take the same paths as the model.

# Early cell derate of the constraints, which the top applies to the view's arcs
proc view_early_cell_derate {} {
  set file [open flow/constraints/environment.sdc]
  set text [read $file]
  close $file
  if {![regexp {\nset_timing_derate -early -cell_delay ([0-9.]+)\n} $text -> derate]} {
    error "no early cell derate in flow/constraints/environment.sdc"
  }
  return $derate
}

# Figure of the check from an input, taken as the model takes it: an input arriving at the
# clock's edge, the worst of its paths, no uncertainty
proc view_check_margin {port clock check rf} {
  set delay [expr {$check eq "hold" ? "min" : "max"}]
  set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    error "[llength $ends] $check paths from $port, $rf"
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    error "no $check slack from $port, $rf: $slack"
  }
  if {$check eq "hold"} {
    return [expr {-$slack}]
  }
  return [expr {[get_property [get_clocks $clock] period] - $slack}]
}

# Arrival of an output's earliest or latest path
proc view_output_arrival {port delay rf} {
  set ends [find_timing_paths -${rf}_to [get_ports $port] -path_delay $delay]
  if {[llength $ends] != 1} {
    error "[llength $ends] $delay paths to $port, $rf"
  }
  set points [get_property [lindex $ends 0] points]
  set arrival [get_property [lindex $points end] arrival]
  if {![string is double -strict $arrival]} {
    error "no $delay arrival at $port, $rf: $arrival"
  }
  return $arrival
}

# Rewrites the model in place. The session holds the block's constraints with their derates;
# they are changed here, so this comes last.
proc view_sign_off_margins {model corner} {
  set file [open $model]
  set lines [split [read $file] "\n"]
  close $file

  # Pins, their arcs and the model's figures
  set pin ""
  set type ""
  set related ""
  set table ""
  set checks {}
  set outputs {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {$type in {hold_rising setup_rising} && $table in {rise_constraint fall_constraint}} {
        dict set checks [list $pin [lindex [split $type _] 0] $rf] [list $related [string trim $values]]
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
        dict set outputs [list $pin $rf] 1
      }
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    }
  }
  if {![dict size $checks]} {
    error "no setup or hold checks in $model"
  }

  # Each check's clock, an input at the clock's edge, no uncertainty and no external load
  set clocks {}
  dict for {key value} $checks {
    set port [lindex $key 0]
    set clock_port [lindex $value 0]
    set clock ""
    foreach candidate [all_clocks] {
      if {[lsearch -exact [lmap source [get_property $candidate sources] {get_full_name $source}] $clock_port] >= 0} {
        set clock [get_name $candidate]
      }
    }
    if {$clock eq ""} {
      error "no clock on $clock_port for the checks of $port"
    }
    dict set clocks $port $clock
  }
  foreach clock [all_clocks] {
    set_clock_uncertainty -hold 0 $clock
    set_clock_uncertainty -setup 0 $clock
  }
  set_load 0 [all_outputs]
  dict for {port clock} $clocks {
    set_input_delay 0 -clock $clock [get_ports $port]
  }

  # With the derates, then without them against the model's own figures
  set derated {}
  dict for {key value} $checks {
    lassign $key port check rf
    dict set derated $key [view_check_margin $port [dict get $clocks $port] $check $rf]
  }
  set early {}
  if {$corner eq "fast"} {
    dict for {key value} $outputs {
      lassign $key port rf
      dict set early $key [view_output_arrival $port min $rf]
    }
  }
  unset_timing_derate
  set worst 0.0
  dict for {key value} $checks {
    lassign $key port check rf
    set own [view_check_margin $port [dict get $clocks $port] $check $rf]
    set model_value [lindex $value 1]
    if {abs($own - $model_value) > 0.001} {
      error "the $check check of $port ($rf) reads [format %.5f $own] ns without derates, the model's is $model_value"
    }
    set worst [expr {max($worst, abs($own - $model_value))}]
  }
  puts "view margins: [dict size $checks] checks read again without derates, within [format %.5f $worst] ns of the model"
  set shifts {}
  if {$corner eq "fast"} {
    set derate [view_early_cell_derate]
    dict for {key value} $outputs {
      lassign $key port rf
      set latest [view_output_arrival $port max $rf]
      dict set shifts $key [expr {[dict get $early $key] / $derate - $latest}]
    }
  }

  # The model again, each figure in its place
  set pin ""
  set type ""
  set table ""
  set changed_checks 0
  set changed_tables 0
  set largest_check 0.0
  set largest_shift 0.0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
      set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
      if {$type in {hold_rising setup_rising} && $table in {rise_constraint fall_constraint}} {
        set key [list $pin [lindex [split $type _] 0] $rf]
        set value [dict get $derated $key]
        set largest_check [expr {max($largest_check, $value - [string trim $values])}]
        set line "$head[format %.5f $value]$tail"
        incr changed_checks
      } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall} && [dict exists $shifts [list $pin $rf]]} {
        set shift [dict get $shifts [list $pin $rf]]
        set largest_shift [expr {min($largest_shift, $shift)}]
        set moved [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        set line "$head[join $moved ,]$tail"
        incr changed_tables
      }
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    }
    lappend out $line
  }
  set file [open $model w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "view margins: $changed_checks check figures with the derates (largest rise [format %.3f $largest_check] ns), $changed_tables clock-to-output tables moved (largest [format %.3f $largest_shift] ns) in $model"
}

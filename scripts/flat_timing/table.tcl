# Flat timing results

# Summary keys and how many words follow each
set arity {
  session 2 parasitics 1 clocks 1 liberty 2 unlinked 1 instances 1 unannotated 1 partial 1
  derate 2 unconstrained 1 max_only 1 setup_wns 1 setup_tns 1 setup_violations 1 hold_wns 1 hold_tns 1
  hold_violations 1 boundary_setup_in 1 boundary_setup_out 1 boundary_hold_in 1 boundary_hold_out 1
  seconds 1 complete 0 port_reference_calls 1
}
set numbers {
  unlinked instances unannotated partial unconstrained max_only setup_wns setup_tns setup_violations hold_wns
  hold_tns hold_violations boundary_setup_in boundary_setup_out boundary_hold_in boundary_hold_out seconds
  port_reference_calls
}

# Warnings that a flat session is known to give
#
# The top bounds its reset to each engine's reset pin, which is an endpoint only
# while the engine is a macro. Flat, that pin is hierarchical and the bound from
# the reset port to the registers inside the engine still holds.
#
# The three clocks are asynchronous and every path between them has a maximum
# delay without clock latency, so the timer needs no common period for them.
set known_warnings {
  {^Warning 1551: \S+spectrometer_async\.sdc line \d+, 'u_engine\d+/rst_core_n' is not a valid endpoint\.$}
  {^Warning 1010: No common period was found between clocks clk_(core|link|reg) and clk_(core|link|reg)\.$}
}

set failures {}
set notes {}
set estimates 0
set rows {}
set latency_rows {}
set reference_rows {}

proc fail {session text} {
  lappend ::failures "FAIL $session: $text"
}

# Read one session's folder
proc read_session {folder} {
  set session [string map {- " "} [file tail $folder]]
  set result [dict create]

  # Take the exit status and wall time of the session
  foreach name {status wall} {
    if {![file readable $folder/$name]} {
      fail $session "no $name file, the session did not run"
      return {}
    }
    set channel [open $folder/$name]
    set value [string trim [read $channel]]
    close $channel
    if {![string is integer -strict $value]} {
      fail $session "unparsed $name file: $value"
      return {}
    }
    dict set result $name $value
  }

  # Scan the log for errors and unknown warnings
  set log_errors {}
  if {![file readable $folder/session.log]} {
    fail $session "no session log"
    return {}
  }
  set channel [open $folder/session.log]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^Error} $line]} {
      lappend log_errors $line
    } elseif {[regexp {^Warning} $line]} {
      set known 0
      foreach pattern $::known_warnings {
        if {[regexp $pattern $line]} {
          set known 1
        }
      }
      if {!$known} {
        fail $session "unexpected warning: $line"
      }
    }
  }
  close $channel
  set status [dict get $result status]
  if {$status != 0} {
    if {$status == 124} {
      fail $session "timed out"
    } elseif {[llength $log_errors]} {
      fail $session [lindex $log_errors end]
    } else {
      fail $session "exit status $status"
    }
    return {}
  }
  foreach line $log_errors {
    fail $session $line
  }

  # Parse every summary line
  if {![file readable $folder/summary.txt]} {
    fail $session "no summary"
    return {}
  }
  set channel [open $folder/summary.txt]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set latencies {}
  foreach line $lines {
    set words [split $line " "]
    set key [lindex $words 0]
    set values [lrange $words 1 end]
    if {$key eq "engines"} {
      dict set result engines $values
    } elseif {$key eq "latency" && [llength $values] == 7} {
      foreach value [lrange $values 3 end] {
        if {![string is double -strict $value]} {
          fail $session "unparsed summary line: $line"
        }
      }
      lappend latencies $values
    } elseif {$key eq "port_reference" && [llength $values] == 3} {
      if {![string is double -strict [lindex $values 2]]} {
        fail $session "unparsed summary line: $line"
      }
      lappend ::reference_rows [list {*}[split $session " "] {*}$values]
    } elseif {[dict exists $::arity $key] && [llength $values] == [dict get $::arity $key]} {
      if {$key in $::numbers && ![string is double -strict [lindex $values 0]]} {
        fail $session "unparsed summary line: $line"
      }
      dict set result $key $values
    } else {
      fail $session "unparsed summary line: $line"
    }
  }
  dict set result latency $latencies
  foreach key [dict keys $::arity] {
    if {![dict exists $result $key]} {
      fail $session "summary has no $key line, the session did not finish"
      return {}
    }
  }
  return $result
}

# Judge and tabulate each session
if {![llength $argv]} {
  fail all "no session folder given"
}
foreach folder $argv {
  set result [read_session $folder]
  if {$result eq ""} {
    lappend rows [list {*}[split [file tail $folder] -] - - - - - - - - - -]
    continue
  }
  lassign [dict get $result session] corner mode
  set label "$corner $mode"
  set parasitics [dict get $result parasitics]
  set clocks [dict get $result clocks]

  # Mark estimates
  set estimate 0
  if {$parasitics ne "extracted"} {
    set estimate 1
    lappend notes "ESTIMATE $label: parasitics $parasitics, not extracted"
  }
  if {$clocks ne "propagated"} {
    set estimate 1
    lappend notes "ESTIMATE $label: clocks $clocks, not propagated"
  }
  set estimates [expr {$estimates || $estimate}]

  # Fail on what was not linked, annotated or constrained
  if {[dict get $result unlinked] > 0} {
    fail $label "[dict get $result unlinked] unlinked instances or missing engines"
  }
  if {![llength [dict get $result engines]]} {
    fail $label "no engine instance"
  }
  foreach key {unannotated partial} {
    set count [dict get $result $key]
    if {$count > 0} {
      set text "$count drivers with [expr {$key eq "partial" ? "partial " : "no "}]parasitics"
      if {$parasitics eq "extracted"} {
        fail $label $text
      } else {
        lappend notes "ESTIMATE $label: $text"
      }
    }
  }
  if {[dict get $result unconstrained] > 0} {
    fail $label "[dict get $result unconstrained] unconstrained items, see the session log"
  }
  if {[dict get $result max_only] > 0} {
    lappend notes "NOTE $label: [dict get $result max_only] endpoints have a maximum delay and no hold check, see the session log"
  }

  # Fail on any negative slack
  foreach check {setup hold} {
    set wns [dict get $result ${check}_wns]
    set violations [dict get $result ${check}_violations]
    if {$wns < 0 || $violations > 0} {
      fail $label "negative $check slack, WNS $wns ns, TNS [dict get $result ${check}_tns] ns, $violations violating endpoints"
    }
    foreach direction {in out} {
      set slack [dict get $result boundary_${check}_$direction]
      if {$slack < 0} {
        fail $label "negative $check slack on paths [expr {$direction eq "in" ? "into" : "out of"}] the engines, $slack ns"
      }
    }
  }

  # Table row
  set boundary_setup [expr {min([dict get $result boundary_setup_in], [dict get $result boundary_setup_out])}]
  set boundary_hold [expr {min([dict get $result boundary_hold_in], [dict get $result boundary_hold_out])}]
  lappend rows [list $corner $mode $parasitics $clocks \
    [dict get $result setup_wns] [dict get $result setup_tns] [dict get $result hold_wns] [dict get $result hold_tns] \
    "[dict get $result setup_violations]/[dict get $result hold_violations]" \
    [format %.3f $boundary_setup] [format %.3f $boundary_hold] [dict get $result wall]]

  # Latency of each clock that reaches the engines, against the top's flops
  set engine_latency 0
  array unset top_mean
  foreach latency [dict get $result latency] {
    lassign $latency clock level kind count least mean most
    if {$level eq "top" && $kind eq "flops"} {
      set top_mean($clock) $mean
    }
  }
  foreach latency [dict get $result latency] {
    lassign $latency clock level kind count least mean most
    if {![info exists top_mean($clock)]} continue
    set engine_clock 0
    foreach other [dict get $result latency] {
      if {[lindex $other 0] eq $clock && [lindex $other 1] ne "top"} {
        set engine_clock 1
      }
    }
    if {!$engine_clock} continue
    lappend latency_rows [list $corner $mode $clock $level $kind $count $least $mean $most \
      [format %+.3f [expr {$mean - $top_mean($clock)}]]]
    set engine_latency 1
  }
  if {$clocks eq "propagated" && !$engine_latency} {
    fail $label "no clock latency at the engines' registers"
  }
}

# Print a table with columns sized to their widest entry
proc print_table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set index 0
    foreach value $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $value])}]
      incr index
    }
  }
  foreach row [list $header {*}$rows] {
    set line ""
    set index 0
    foreach value $row {
      append line [format "%-*s  " [lindex $widths $index] $value]
      incr index
    }
    puts [string trimright $line]
  }
}

puts "\nFlat timing, slack in ns, TNS summed over endpoints, time in seconds"
print_table {corner mode parasitics clocks "setup WNS" TNS "hold WNS" TNS "violating setup/hold" "boundary setup" "boundary hold" time} $rows
if {[llength $reference_rows]} {
  puts "\nPort delays' reference register, nearest the mean midway arrival (ns) at the top's own registers"
  print_table {corner mode clock register mean} $reference_rows
}
if {[llength $latency_rows]} {
  puts "\nClock latency at the registers in ns (late arrival), and the mean against the top's flops"
  print_table {corner mode clock level cells count min mean max "against top"} $latency_rows
} else {
  puts "\nNo clock latency to show"
}
puts ""
set printed {}
foreach line [list {*}$notes {*}$failures] {
  if {$line ni $printed} {
    puts $line
    lappend printed $line
  }
}

# Verdict
if {[llength $failures]} {
  puts "FLAT TIMING FAIL"
  exit 1
}
if {$estimates} {
  puts "FLAT TIMING ESTIMATE: no failure, but this is no sign-off figure"
  exit 0
}
puts "FLAT TIMING PASS"

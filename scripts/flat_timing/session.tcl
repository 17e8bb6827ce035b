# Flat timing session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set sdc $::env(FLAT_SDC)
set out $::env(FLAT_OUT)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set top_module spectrometer
set engine_module engine
set started [clock seconds]

# Results, one line each
file mkdir $out
set summary [open $out/summary.txt w]
proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
  puts "result: [join $args " "]"
}
record session $corner $mode
record parasitics $parasitics
record clocks $clocks

# Check the inputs before reading anything
if {$parasitics ni {extracted estimate none}} {
  error "FLAT_PARASITICS is $parasitics, not extracted, estimate or none"
}
if {$clocks ni {propagated ideal}} {
  error "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
foreach file [list $top_netlist $engine_netlist $sdc] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
if {$parasitics ne "none"} {
  foreach file [list $top_spef $engine_spef] {
    if {![file readable $file]} {
      error "missing SPEF: $file"
    }
  }
}

# Use the threads given
sta::set_thread_count $::env(FLAT_THREADS)

# Corners and memories from the flow's kit file
set kit_file [open flow/stages/kit.tcl]
set kit_text [read $kit_file]
close $kit_file
if {![regexp {\nset corners \{([^\}]*)\}} $kit_text -> corner_table]} {
  error "no corner table in flow/stages/kit.tcl"
}
if {![regexp {\nset sram_masters \{([^\}]*)\}} $kit_text -> sram_masters]} {
  error "no memory list in flow/stages/kit.tcl"
}
set cell_corner ""
foreach {name cells srams} $corner_table {
  if {$name eq $corner} {
    set cell_corner $cells
    set sram_corner $srams
  }
}
if {$cell_corner eq ""} {
  error "corner $corner is not in flow/stages/kit.tcl"
}
record liberty $cell_corner $sram_corner

# Read this corner's cells and memories only
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}

# Link the top with the engine's netlist
read_verilog $engine_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes $top_module} linked] || !$linked} {
  record unlinked 1
  error "unlinked design: $top_module does not link with $engine_netlist"
}

# Count leaf instances without a Liberty cell
set unlinked 0
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  incr leaves
  if {[get_property $instance liberty_cell] eq ""} {
    incr unlinked
    puts "unlinked instance [get_full_name $instance]"
  }
}

# Find the engine instances
set engines {}
foreach instance [get_cells -filter "ref_name==$engine_module" *] {
  lappend engines [get_full_name $instance]
}
set engines [lsort $engines]
record unlinked $unlinked
if {![llength $engines]} {
  error "unlinked design: no instance of $engine_module in $top_module"
}
record instances $leaves
record engines {*}$engines

# Read the top's parasitics, then the engine's once for each instance
if {$parasitics ne "none"} {
  read_spef $top_spef
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
}

# Count drivers left without parasitics, apart from pins that drive nothing
proc drives_something {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "annotation report names an unknown pin $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

set unannotated 0
set partial 0
if {$parasitics ne "none"} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
      set section partial
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      puts "  load without parasitics $name"
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial"} {
        incr partial
        puts "driver with partial parasitics $name"
      } elseif {$section eq "unannotated" && [drives_something $name]} {
        incr unannotated
        puts "driver without parasitics $name"
      }
    } elseif {$line ne ""} {
      error "unparsed annotation line: $line"
    }
  }
}
record unannotated $unannotated
record partial $partial

# Read the mode's constraints, with the clock tree built unless clocks stay ideal
#
# The constraints give each port's delay against the register nearest the mean clock arrival
# (at_mean_arrival). The ports are the top's, and the top's own timing finds that register among
# the top's registers, with the engines as blocks. Here the engines' registers are leaves as well,
# and their mean lies earlier: run 17's flat session took an engine register 1.4 ns before the top's
# mean (slow corner) and read hold misses from scan_in[33] that the top's own timing passes. So the
# constraints are read from a copy in which each such call takes the top's registers alone: the
# register nearest the mean of the midway (early and late) rising arrival at the top's registers,
# clock gates left out.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
proc flat_top_reference {clock_name} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return [list -clock $clock_name]
  }
  set_propagated_clock [all_clocks]
  set times {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach engine $::engines {
      if {[string match $engine/* $name]} {
        set inside 1
      }
    }
    if {$inside || [string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
      error "no clock arrival at $name for the port reference"
    }
    lappend times [list $name [expr {($early + $late) / 2.0}] $pin]
  }
  if {![llength $times]} {
    error "no top register of $clock_name for the port reference"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 1}]] / [llength $times]}]
  set ranked [lmap item $times {list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] [lindex $item 2]}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off chosen pin
  record port_reference $clock_name $chosen [format %.3f $mean]
  return [list -clock $clock_name -reference_pin $pin]
}
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set calls [regsub -all {\[\s*at_mean_arrival\s} $sdc_text {[flat_top_reference } sdc_text]
record port_reference_calls $calls
set sdc_copy $out/constraints.sdc
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file "# Written by scripts/flat_timing/session.tcl from $sdc, each at_mean_arrival call taking the top's registers alone\n$sdc_text"
close $sdc_file
read_sdc $sdc_copy
# A call that the copy did not take, from a file that the constraints source, would count from
# every register of the flat design: sign-off's helper names the registers that it chose
if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen] > 0} {
  error "at_mean_arrival was called outside the constraints' copy, for [lsort [array names ::clock_arrival::chosen]]"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Apply the sign-off derates on cells and nets
set early $::env(FLAT_DERATE_EARLY)
set late $::env(FLAT_DERATE_LATE)
set_timing_derate -early $early
set_timing_derate -late $late
record derate $early $late

# Find unconstrained endpoints, unclocked registers, loops and clock faults
set unconstrained 0
set max_only 0
with_output_to_variable setup_text {
  check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set section ""
foreach line [split $setup_text "\n"] {
  if {$line eq ""} continue
  puts "check_setup: $line"
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} continue

  # Accept an endpoint that a bound reaches with its hold check set false
  if {[string match "unconstrained endpoint*" $section] && [regexp {^  (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
      incr max_only
      puts "endpoint with a maximum delay and no hold check: $name"
      continue
    }
  }
  incr unconstrained
}

# Accept a port without a delay only when a path from or to it is bounded
with_output_to_variable port_text { check_setup -verbose -no_input_delay -no_output_delay }
foreach line [split $port_text "\n"] {
  if {$line eq "" || [regexp {^Warning} $line]} continue
  set port [string trim $line]
  if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]] &&
      ![llength [find_timing_paths -to [get_ports $port] -path_delay max]]} {
    incr unconstrained
    puts "port without a delay or a bound: $port"
  } else {
    puts "port bounded without a delay: $port"
  }
}
record unconstrained $unconstrained
record max_only $max_only

# Summarize setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  if {$worst > 1e20} {
    error "no constrained $check path"
  }
  record ${check}_wns [format %.3f $worst]
  record ${check}_tns [format %.3f [sta::total_negative_slack -$side]]
  record ${check}_violations [sta::endpoint_violation_count $side]
}

# Report the worst paths and every violating endpoint
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields $fields -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields $fields -digits 3 > $out/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 > $out/violations.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -format end -digits 3 >> $out/violations.rpt

# Split the engines' pins by direction
set engine_inputs {}
set engine_outputs {}
foreach engine $engines {
  set cell [get_cells $engine]
  lappend engine_inputs {*}[get_pins -of_objects $cell -filter "direction==input"]
  lappend engine_outputs {*}[get_pins -of_objects $cell -filter "direction==output"]
}

# Time paths into and out of the engines
set boundary_report $out/boundary.rpt
close [open $boundary_report w]
foreach {direction pins} [list in $engine_inputs out $engine_outputs] {
  foreach {check side} {setup max hold min} {
    set worst 1e30
    foreach path_end [find_timing_paths -through $pins -path_delay $side] {
      set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    if {$worst > 1e20} {
      error "no constrained $check path crosses the engine boundary ($direction)"
    }
    record boundary_${check}_$direction [format %.3f $worst]
    set heading [open $boundary_report a]
    puts $heading "\n$check, paths [expr {$direction eq "in" ? "into" : "out of"}] the engines"
    close $heading
    report_checks -through $pins -path_delay $side -group_path_count 3 -format full_clock_expanded -fields $fields -digits 3 >> $boundary_report
  }
}

# Clock arrival at the registers of each clock, by level, once the tree is timed
set clock_list {}
if {$clocks eq "propagated"} {
  set clock_list [all_clocks]
}
foreach clock $clock_list {
  set clock_name [get_property $clock name]
  array unset arrivals
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set level top
    foreach engine $engines {
      if {[string match $engine/* $name]} {
        set level $engine
      }
    }
    set kind flops
    if {[string match RM_* [[[$pin instance] cell] name]]} {
      set kind memories
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "no clock arrival at $name"
    }
    lappend arrivals($level,$kind) $arrival
  }
  foreach level [list top {*}$engines] {
    foreach kind {flops memories} {
      if {![info exists arrivals($level,$kind)]} continue
      set values $arrivals($level,$kind)
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set least [tcl::mathfunc::min {*}$values]
      set most [tcl::mathfunc::max {*}$values]
      record latency $clock_name $level $kind [llength $values] [format %.3f $least] [format %.3f $mean] [format %.3f $most]
    }
  }
}

# Close the summary
record seconds [expr {[clock seconds] - $started}]
record complete
close $summary

# Engine boundary reading
#
# Times the top at one corner and mode with the engines either as their netlist and
# parasitics (flat) or as their hand-off Liberty models (view), and writes the worst
# setup and hold slack through every signal pin of every engine to boundary.tsv.
# Both readings read the kit's standard-cell Liberty, the corner's SPEF and the
# constraints as the flat timing session does: each port reference is the register
# nearest the mean clock arrival at the top's own registers, and the sign-off
# derates are applied. compare.py takes one reading of each kind and gives the
# view's slack minus flat slack for each pin. Run it with sta from the checkout's
# root; the inputs come from the environment, with paths relative to the checkout.

set corner $::env(BOUNDARY_CORNER)
set engine_model $::env(BOUNDARY_ENGINE)
set out $::env(BOUNDARY_OUT)
set mode func
if {[info exists ::env(BOUNDARY_MODE)]} {
  set mode $::env(BOUNDARY_MODE)
}
set threads 4
if {[info exists ::env(BOUNDARY_THREADS)]} {
  set threads $::env(BOUNDARY_THREADS)
}
if {$engine_model ni {flat view}} {
  error "BOUNDARY_ENGINE is $engine_model, not flat or view"
}
set started [clock seconds]

# Default inputs are the final files of both levels
proc input {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set top_netlist [input BOUNDARY_TOP_NETLIST build/spectrometer/final/spectrometer.v]
set top_spef [input BOUNDARY_TOP_SPEF build/spectrometer/final/spectrometer_$corner.spef]
set engine_netlist [input BOUNDARY_ENGINE_NETLIST build/engine/final/engine.v]
set engine_spef [input BOUNDARY_ENGINE_SPEF build/engine/final/engine_$corner.spef]
set engine_views [input BOUNDARY_ENGINE_VIEWS build/engine/final]
set sdc [input BOUNDARY_SDC flow/constraints/spectrometer_$mode.sdc]
set engine_liberty $engine_views/engine_$corner.lib

# Results, one line each
file mkdir $out
set summary [open $out/summary.txt w]
proc record {args} {
  puts $::summary [join $args " "]
  flush $::summary
  puts "result: [join $args " "]"
}
record reading $corner $mode $engine_model

# Check the inputs before reading anything
set needed [list $top_netlist $top_spef $sdc]
if {$engine_model eq "flat"} {
  lappend needed $engine_netlist $engine_spef
} else {
  lappend needed $engine_liberty
}
foreach file $needed {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
record top $top_netlist $top_spef
if {$engine_model eq "flat"} {
  record engine $engine_netlist $engine_spef
} else {
  record engine $engine_liberty
}

sta::set_thread_count $threads

# Take the corner names and memories from the flow's kit file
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

# Read the kit's cells and memories, and the engine's model for a view reading
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
if {$engine_model eq "flat"} {
  read_verilog $engine_netlist
} else {
  read_liberty $engine_liberty
}
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes spectrometer} linked] || !$linked} {
  error "unlinked design: spectrometer does not link"
}

set engines [lsort [lmap cell [get_cells -filter "ref_name==engine" *] {get_full_name $cell}]]
if {[llength $engines] != 4} {
  error "found [llength $engines] engine instances, not 4: $engines"
}
record engines {*}$engines

# Read the top's parasitics, then the engine's once for each instance
read_spef $top_spef
if {$engine_model eq "flat"} {
  foreach engine $engines {
    read_spef -path $engine $engine_spef
  }
}
with_output_to_variable annotation { report_parasitic_annotation }
puts $annotation

# Count port references from the top's registers alone
#
# This is the flat timing session's rule. The engines' registers, or their models'
# clock pins, are left out, as the sign-off's helper leaves out every block in its
# openroad session, and so are the clock gates.
set ::clock_tree_built 1
proc top_reference {clock_name} {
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
  record port_reference $clock_name $chosen [format %.4f $mean]
  return [list -clock $clock_name -reference_pin $pin]
}

# Read the constraints from a copy that calls top_reference for at_mean_arrival
set sdc_file [open $sdc]
set sdc_text [read $sdc_file]
close $sdc_file
set calls [regsub -all {\[\s*at_mean_arrival\s} $sdc_text {[top_reference } sdc_text]
record port_reference_calls $calls
set sdc_copy $out/constraints.sdc
set sdc_file [open $sdc_copy w]
puts -nonewline $sdc_file $sdc_text
close $sdc_file
read_sdc $sdc_copy
if {[array exists ::clock_arrival::chosen] && [array size ::clock_arrival::chosen] > 0} {
  error "at_mean_arrival was called outside the constraints' copy"
}
set_propagated_clock [all_clocks]

# Apply the sign-off derates on cells and nets, as environment.sdc does
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Summarize the whole top
foreach {check side} {setup max hold min} {
  record ${check}_wns [format %.4f [sta::worst_slack -$side]]
}

# Split the engines' signal pins by direction
#
# The clock, reset, scan and supply pins are left out. The reset has its own bound
# to the engines' pins, and the scan pins carry no functional path.
set inputs {}
set outputs {}
foreach engine $engines {
  foreach pin [get_pins -of_objects [get_cells $engine]] {
    set name [get_full_name $pin]
    if {[regexp {/(clk_core|rst_core_n|VDD|VSS)$|/scan_} $name]} continue
    switch [get_property $pin direction] {
      input { lappend inputs $pin }
      output { lappend outputs $pin }
    }
  }
}
record pins input [llength $inputs] output [llength $outputs]

# Report the worst path out of and into the engines, each check
set fields {slew cap fanout}
report_checks -through $outputs -path_delay min -format full_clock_expanded -fields $fields -digits 4 > $out/hold_out.rpt
report_checks -through $outputs -path_delay max -format full_clock_expanded -fields $fields -digits 4 > $out/setup_out.rpt
report_checks -through $inputs -path_delay min -format full_clock_expanded -fields $fields -digits 4 > $out/hold_in.rpt
report_checks -through $inputs -path_delay max -format full_clock_expanded -fields $fields -digits 4 > $out/setup_in.rpt

# Write the worst slack through each pin, or none where no constrained path passes
set tsv [open $out/boundary.tsv w]
puts $tsv [join {pin direction check slack startpoint endpoint} \t]
set missing 0
foreach {direction pins} [list input $inputs output $outputs] {
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach path_end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {$worst eq ""} {
        incr missing
        puts $tsv [join [list $name $direction $check none - -] \t]
      } else {
        lassign $worst slack startpoint endpoint
        puts $tsv [join [list $name $direction $check [format %.4f $slack] $startpoint $endpoint] \t]
      }
    }
  }
  puts "boundary: $direction pins done"
}
close $tsv
record pin_checks_without_path $missing
record seconds [expr {[clock seconds] - $started}]
record complete
close $summary

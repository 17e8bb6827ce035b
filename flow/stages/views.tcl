# Engine abstract views

source flow/stages/kit.tcl

set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# The placed database gives early views with ideal clocks; a database with its tree gives views
# with the propagated clock, on extracted wires when parasitics are given
set source [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$pnr/4_place.odb"}]
set tree_built [expr {![string match *4_place.odb $source]}]
if {$tree_built} {
  set ::clock_tree_built 1
}

# Leave the constraints' port drivers out of the arcs, the top adds its own
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_timing $corner
read_db $source
read_sdc $::env(SDC)
set_wire_parasitics
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

if {$tree_built} {
  # Propagated clock through the built tree
  set_propagated_clock [all_clocks]
  if {[info exists ::env(VIEW_SPEF)]} {
    read_extraction $::env(VIEW_SPEF)
  } else {
    estimate_parasitics -placement
  }
} else {
  # Keep the clock network ideal until the tree exists, since each clock gate still drives
  # a thousand flops and would put tens of nanoseconds into the view's clock paths
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
  foreach gate [get_cells -filter "ref_name =~ $clock_gate_cells"] {
    set name [get_full_name $gate]
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
    set_assigned_transition 0 [get_pins $name/GCLK]
  }
  set_assigned_transition 0 [all_registers -clock_pins]
  set_clock_latency -source 0 [all_clocks]
}
puts "views from $source, clock tree [expr {$tree_built ? "propagated" : "ideal"}]"

# One corner a session, or every view gets the slow clock-to-output
write_timing_model -library_name engine_$corner -cell_name engine $views/engine_$corner.lib

# Mark the reset pin's checks as recovery and removal. The model writes them as setup
# and hold, so the top's timer takes the asynchronous reset for data from an
# unclocked port and reports the pin as an unconstrained endpoint.
set file [open $views/engine_$corner.lib]
set text [read $file]
close $file
set start [string first {pin("rst_core_n")} $text]
set end [string first {pin(} $text [expr {$start + 5}]]
set reset_pin [string map {setup_rising recovery_rising hold_rising removal_rising} [string range $text $start [expr {$end - 1}]]]
set file [open $views/engine_$corner.lib w]
puts -nonewline $file [string replace $text $start [expr {$end - 1}] $reset_pin]
close $file
puts "wrote $views/engine_$corner.lib"

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/engine.lef

  # Free TopMetal1 over the engine for the top's routes. The engine's only TopMetal1 shapes are its
  # supply straps, which stand in the abstract as pins, so the blanket obstruction goes.
  set file [open $views/engine.lef]
  set text [read $file]
  close $file
  set obs [string first "\n  OBS\n" $text]
  if {$obs < 0} {
    error "no obstructions in $views/engine.lef"
  }
  set head [string range $text 0 $obs]
  set tail [string range $text [expr {$obs + 1}] end]
  if {![regsub {\n    LAYER TopMetal1 ;\n(     RECT[^\n]*\n)+} $tail "\n" tail]} {
    error "no TopMetal1 obstruction in $views/engine.lef"
  }
  set file [open $views/engine.lef w]
  puts -nonewline $file "$head$tail"
  close $file
  puts "wrote $views/engine.lef with TopMetal1 free between the supply straps"
}

# Sign-off derates in the checks, and the earliest arrivals at the fast corner
source flow/stages/view_margins.tcl
view_sign_off_margins $views/engine_$corner.lib $corner

# Hand-off timing model and abstract

source flow/stages/kit.tcl
set_thread_count $::env(THREADS)

set corner $::env(CORNER)
set folder $::env(HANDOFF_LEVEL)
set ::clock_tree_built 1

# Leave the constraints' port drivers out of the arcs, the chip adds its own
rename set_driving_cell set_driving_cell_ignored
proc set_driving_cell {args} {}
read_timing $corner
read_db $::env(FINAL_DB)
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_ignored set_driving_cell

# Propagated clock on the final extraction
set_propagated_clock [all_clocks]
read_extraction $::env(FINAL_SPEF)
puts "timing model of $::env(FINAL_DB) at $corner on [corner_spef $::env(FINAL_SPEF) $corner]"

# One corner a session, or every view gets the slow clock-to-output
set model $folder/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# Mark each reset pin's checks as recovery and removal. The model writes them as setup and hold,
# as in the engine's views.
set file [open $model]
set text [read $file]
close $file
foreach port [get_ports rst_*] {
  set name [get_name $port]
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "no pin $name in $model"
  }
  set end [string first {pin(} $text [expr {$start + 5}]]
  if {$end < 0} {
    set end [string length $text]
  }
  set reset_pin [string map {setup_rising recovery_rising hold_rising removal_rising} [string range $text $start [expr {$end - 1}]]]
  set text [string replace $text $start [expr {$end - 1}] $reset_pin]
  puts "$name checked as recovery and removal"
}
set file [open $model w]
puts -nonewline $file $text
close $file
puts "wrote $model"

# Sign-off derates in the checks, and the earliest arrivals at the fast corner, as in the
# engine's views
source flow/stages/view_margins.tcl
view_sign_off_margins $model $corner

# Abstract with the typical corner
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
  puts "wrote $folder/$level.lef"
}

# Fill and final database

source flow/stages/kit.tcl
source flow/$level/closure.tcl

set ::clock_tree_built 1
# The last repair's last round: the top takes a second round
read_stage [expr {[info exists ::env(FINISH_IN)] ? $::env(FINISH_IN) : "6_touch.odb"}] {slow fast}
set final $::env(FINAL)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Stop on supply shapes under the spacing, which the grid stage places clear
source flow/stages/grid_gaps.tcl
check_supply_spacing $block

# Fill the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# Write the database and DEF first, since extraction drops the router's patches
write_db $final/$level.odb
write_def $final/$level.def
write_verilog $final/$level.v
puts "wrote $final/$level.odb, $final/$level.def and $final/$level.v"

# Extract the routed wires
extract_corners $final/$level.spef
read_extraction $final/$level.spef

# Report routed timing at each corner
report_clock_skew -digits 3
foreach corner {slow fast} {
  puts [format "routed %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout
check_antennas

# Hold buffers against the cell area, fill and macros left out
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers %.0f um2 of %.0f um2 cell area, %.2f%%" $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
report_design_area

# Spacing check on a planted fault

read_db $::env(GRID_DB)
source flow/stages/grid_gaps.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Plant a short VDD box 0.1 um above the first VSS rail
set rail ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
      set rail $box
      break
    }
  }
  if {$rail ne ""} break
}
if {$rail eq ""} {
  error "no VSS rail in $::env(GRID_DB)"
}
set layer [$rail getTechLayer]
set x0 [expr {[$rail xMin] + 10 * $micron}]
set y0 [expr {[$rail yMax] + $micron / 10}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x0 + 2 * $micron}] [expr {$y0 + $micron / 4}] STRIPE
puts "planted a VDD box on [$layer getName] 0.1 um above the VSS rail at [expr {double($x0) / $micron}] [expr {double($y0) / $micron}]"

if {[catch {check_supply_spacing $block} message]} {
  puts "the spacing check failed on the planted box, as it must: $message"
} else {
  error "the spacing check passed a planted box 0.1 um from a rail of the other net"
}

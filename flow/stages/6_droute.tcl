# Detailed routing

source flow/stages/kit.tcl
source flow/$level/closure.tcl

set ::clock_tree_built 1
read_stage 6_groute.odb {slow fast}
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_propagated_clock [all_clocks]

# Detailed route, stopped after a bounded number of iterations. A few violations that the router
# leaves go to the repair stage after it.
detailed_route -output_drc $pnr/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Repair antennas left after routing, one more round
if {[check_antennas -report_file $pnr/6_antenna.rpt] > 0} {
  repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route -output_drc $pnr/6_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $pnr/6_antenna.rpt
}
global_connect
check_supplies

write_stage 6_route.odb

# Metal-only ECO: the nets named in ECO_NETS, or else in the closure settings' reroute_nets, lose their
# detailed wires and are routed again on their global-route guides, every other wire kept. For a
# violation that the sign-off's routing check reads on a routed database where the flow's own router
# reported none. Reads $PNR/$ECO_IN, writes $PNR/$ECO_OUT; with no net named, writes the database
# through unchanged.

source flow/stages/kit.tcl
source flow/$level/closure.tcl

set ::clock_tree_built 1
read_stage $::env(ECO_IN) {slow fast typ}
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set names [expr {[info exists ::env(ECO_NETS)] ? $::env(ECO_NETS) : [expr {[info exists reroute_nets] ? $reroute_nets : {}}]}]
# The script runs at the top level of the session, where return is an error, so the two cases are
# the branches of one if
if {![llength $names]} {
  puts "no net to route again"
  write_stage $::env(ECO_OUT)
} else {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in $::env(ECO_IN)"
    }
    if {![llength [$net getGuides]]} {
      error "net $name has no global-route guides to route on"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "net $name has no detailed wire"
    }
    odb::dbWire_destroy $wire
    puts "net $name: wire taken out, [llength [$net getGuides]] guides kept"
  }

  detailed_route -output_drc $pnr/[file rootname $::env(ECO_OUT)]_drc.rpt -droute_end_iter $route_iterations -verbose 1
  foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      error "net $name was not routed again"
    }
  }
  puts "antenna nets left: [check_antennas -report_file $pnr/[file rootname $::env(ECO_OUT)]_antenna.rpt]"
  global_connect
  check_supplies
  write_stage $::env(ECO_OUT)
}

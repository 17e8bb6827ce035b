# Top power grid

source flow/stages/kit.tcl

read_stage 2_scan.odb slow

# Supply pins of the cells and the engines
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 over the top's own logic, TopMetal2 across the strip as supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 in a grid of its own, since pdngen takes rails between parallel straps of one grid as unconnected
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# Join TopMetal2 to each engine's TopMetal1 supply pins
define_pdn_grid -name engines -macro -cells $block_master -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

pdngen
source flow/stages/grid_gaps.tcl
check_supply_spacing [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_stage 3_pdn.odb

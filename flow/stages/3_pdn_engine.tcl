# Engine power grid

source flow/stages/kit.tcl

read_stage 2_scan.odb slow

# Supply pins of the cells and the SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and TopMetal1 straps, which are also the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# Keep the rail vias narrow, since each stack blocks Metal2 to Metal5 under the strap
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Metal5 across the SRAMs' Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
source flow/stages/sram_edges.tcl
clear_sram_edges [ord::get_db_block] $sram_masters $keepout_pin_edge $sram_edge_gap
clear_crowded_top_vias [ord::get_db_block] $top_via_spacing
source flow/stages/grid_gaps.tcl
check_supply_spacing [ord::get_db_block]
check_power_grid -net VDD
check_power_grid -net VSS
check_supplies

write_stage 3_pdn.odb

# Top floorplan

source flow/stages/kit.tcl

read_physical
read_timing slow
read_verilog $::env(NETLIST)
link_design spectrometer

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Strip of the west end, four engines and their channels, between the south and north bands
set engine [$db findMaster $block_master]
set engine_width [expr {double([$engine getWidth]) / $micron}]
set engine_height [expr {double([$engine getHeight]) / $micron}]
set width [expr {ceil(($west_width + 4 * $engine_width + 3 * $engine_channel) / $site_width) * $site_width}]
set height [expr {ceil(($engine_height + $south_band_height + $north_band_height) / $row_height) * $row_height}]
set left $core_margin_x
set bottom $core_margin_y
set right [expr {$left + $width}]
set top [expr {$bottom + $height}]
set die_width [expr {$right + $core_margin_x}]
set die_height [expr {$top + $core_margin_y}]
puts [format "core %.2f x %.2f um, engine %.2f x %.2f um" $width $height $engine_width $engine_height]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list $left $bottom $right $top]

make_kit_tracks

# Engines from west to east by index, the last one flush with the east edge
set y [expr {$bottom + $south_band_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} continue
  if {![regexp $block_regexp [$inst getName] -> index]} {
    error "no index in [$inst getName]"
  }
  set x [expr {$right - (4 - $index) * $engine_width - (3 - $index) * $engine_channel}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  puts [format "%s at %.2f %.2f" [$inst getName] $x $y]
}

# Channels between engines carry routes only, so rows end a keep-out away from each engine
cut_rows -halo_width_x [expr {$engine_channel / 2}] -halo_width_y $keepout_edge

# Ports in the order of their list, spread over the given span of one edge
proc place_edge_pins {patterns edge layer from to} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set pitch [expr {$edge eq "west" ? $::track_y : $::track_x}]
  set step [expr {floor(($to - $from) / [llength $names] / $pitch) * $pitch}]
  set along [expr {round(($from + $step / 2) / $pitch) * $pitch}]
  foreach name $names {
    switch $edge {
      west { set location [list [expr {$::pin_depth / 2}] $along] }
      south { set location [list $along [expr {$::pin_depth / 2}]] }
      north { set location [list $along [expr {$::die_height - $::pin_depth / 2}]] }
    }
    set size [expr {$edge eq "west" ? [list $::pin_depth 0.3] : [list 0.3 $::pin_depth]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
  puts "$edge: [llength $names] pins at a pitch of $step um"
}

# Clocks, resets, register port and scan on the west end, link south and dump north beside it
set west_end [expr {$left + $west_width}]
place_edge_pins $west_pins west $west_layer $bottom $top
place_edge_pins $south_pins south $edge_layer $left $west_end
place_edge_pins $north_pins north $edge_layer $left $west_end

write_stage 1_floorplan.odb

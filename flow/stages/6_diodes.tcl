# Diodes at the strict antenna check's gates, and buffers at macro outputs over their load limit
#
# The last ECO on the routed database, after the first finish and stream: a diode at each gate that
# the strict antenna reading of that stream names, and, where the closure settings list macro masters
# (touch_macro_slew_ns), a buffer at each of their output pins whose net the first finish's extraction
# reads over the pin's capacitance limit less the macro margin at the slow corner. The last repair
# round's detailed routing can lengthen a net that no round changed: in run 34 the sample store's
# B_DOUT[0] net grew from 48 to 63 fF on the flow's nominal extraction in the third round's routing,
# and the sign-off read 73 fF against the SRAM's 64 at the slow corner.

source flow/stages/kit.tcl
source flow/$level/closure.tcl

set ::clock_tree_built 1
set stage_out [expr {[info exists ::env(DIODES_OUT)] ? $::env(DIODES_OUT) : "6_diodes.odb"}]
set stage_name [file rootname $stage_out]
read_timing {slow fast typ}
read_db $::env(DIODES_IN)
read_sdc $::env(SDC)
set_wire_parasitics
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
puts "read $::env(DIODES_IN) and the markers of $::env(DIODES_MARKERS)"

# Check the diode cell against the kit's LEF and the approved list
set removed_file [file join [file dirname $::env(DONT_USE)] removed.txt]
if {![file exists $removed_file]} {
  error "$removed_file is missing: scripts/removed_cells.py writes it from the installed Liberty"
}
set handle [open $removed_file]
set removed [split [string trim [read $handle]] "\n"]
close $handle
if {$antenna_cell in $removed} {
  error "$antenna_cell is a removed cell"
}
set diode_master [[ord::get_db] findMaster $antenna_cell]
if {$diode_master eq "NULL" || [$diode_master getType] ne "CORE_ANTENNACELL"} {
  error "$antenna_cell is no antenna cell of the kit's LEF"
}

# Read the markers
set columns {level cell x_um y_um category layer ratio limit verdict}
set handle [open $::env(DIODES_MARKERS)]
if {[split [gets $handle] "\t"] ne $columns} {
  error "$::env(DIODES_MARKERS) does not start with the columns $columns"
}
set markers {}
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != [llength $columns]} {
    error "unparsed marker line: $line"
  }
  set marker {}
  foreach column $columns value $fields {
    dict set marker $column $value
  }
  if {[dict get $marker level] ne [$block getName]} {
    error "a marker of level [dict get $marker level] in the markers of [$block getName]"
  }
  lappend markers $marker
}
close $handle

# Keep the markers in this level's own frame. A marker in a hardened block's cell is that block's,
# and stands in its own list; one in any other cell names a gate that no pin of this level reaches.
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    dict set blocks [$master getName] 1
  }
}
set targets {}
set left 0
foreach marker $markers {
  set cell [dict get $marker cell]
  if {$cell eq [$block getName]} {
    lappend targets $marker
  } elseif {[dict exists $blocks $cell]} {
    incr left
  } else {
    error "marker at ([dict get $marker x_um], [dict get $marker y_um]) in cell $cell, which is no block of [$block getName]"
  }
}
puts "[llength $markers] markers: [llength $targets] in [$block getName], $left in hardened blocks, left to their own stage"

# Take the fill out, so that the diodes find free sites
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "$fillers fill cells taken out"

# Find the cell under each marker, and its signal pins for the mapper
set query_file $pnr/${stage_name}_query.tsv
set query [open $query_file w]
set index 0
set found {}
foreach marker $targets {
  set x [expr {round([dict get $marker x_um] * $micron)}]
  set y [expr {round([dict get $marker y_um] * $micron)}]
  set under {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      lappend under $inst
    }
  }
  if {[llength $under] != 1} {
    error "marker at ([dict get $marker x_um], [dict get $marker y_um]) lies in [llength $under] cells, not one"
  }
  set inst [lindex $under 0]
  set master [$inst getMaster]
  lassign [$inst getOrigin] origin_x origin_y
  puts $query [join [list marker $index [$master getName] [$inst getOrient] \
    [expr {double($origin_x) / $micron}] [expr {double($origin_y) / $micron}] \
    [dict get $marker x_um] [dict get $marker y_um]] "\t"]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        puts $query [join [list pin $index [$mterm getName] [$layer getName] \
          [expr {double([$shape xMin]) / $micron}] [expr {double([$shape yMin]) / $micron}] \
          [expr {double([$shape xMax]) / $micron}] [expr {double([$shape yMax]) / $micron}]] "\t"]
      }
    }
  }
  dict set found $index [list $marker $inst]
  incr index
}
close $query

# Trace each gate to its pin in the master's own layout; the mapper stops on a marker without one
set result_file $pnr/${stage_name}_pins.tsv
file delete $result_file
set layouts [list --gds $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend layouts --gds $kit/sg13g2_sram/gds/$master.gds
}
if {[llength $targets]} {
  set failed [catch {exec $::env(PYTHON_EXE) scripts/antenna/diode_pins.py --query $query_file --out $result_file {*}$layouts 2>@1} output]
  puts $output
  if {$failed} {
    error "markers of [$block getName] left without a pin"
  }
}

# One diode a pin: the two shapes of a gate, or two gates of one pin, share it
set pins {}
if {[llength $targets]} {
  set handle [open $result_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] index pin
    lassign [dict get $found $index] marker inst
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on [$inst getName]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      error "pin [$inst getName]/$pin has no signal net"
    }
    dict lappend pins "[$inst getName]/$pin" [list $marker $iterm]
  }
  close $handle
}
if {[dict size $pins] != 0} {
  puts "[dict size $pins] pins to protect"
}

# Macro output pins over their limit less the margin, on the first finish's extraction at the slow
# corner; each limit is the smallest max_capacitance in the macro's slow Liberty
proc liberty_cap_limit {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set limits [regexp -all -inline {max_capacitance\s*:\s*([\d.eE+-]+)} $text]
  if {![llength $limits]} {
    error "no max_capacitance in $file"
  }
  return [tcl::mathfunc::min {*}[lmap {- value} $limits {set value}]]
}
set heavy_outputs {}
set macro_masters [expr {[info exists touch_macro_slew_ns] ? [dict keys $touch_macro_slew_ns] : {}}]
if {[llength $macro_masters]} {
  read_extraction [file rootname $::env(DIODES_IN)].spef
  set scale [expr {1.0 - $touch_macro_slew_margin / 100.0}]
  set checked 0
  foreach master $macro_masters {
    set limit [liberty_cap_limit $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib]
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master"] -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} continue
      sta::redirect_string_begin
      report_net -scene slow -digits 5 [get_full_name $net]
      set text [sta::redirect_string_end]
      if {![regexp {Total capacitance: ([\d.]+)-([\d.]+)} $text -> low high]} {
        error "unread net report for [get_full_name $net]: $text"
      }
      incr checked
      if {$high > $limit * $scale} {
        dict set heavy_outputs [get_full_name $pin] [list $high $limit]
        puts [format "macro output %s: %.4f pF at slow, over %.4f (the limit %.4f less %d%%)" [get_full_name $pin] \
          $high [expr {$limit * $scale}] $limit $touch_macro_slew_margin]
      }
    }
  }
  puts "$checked macro output nets read, [dict size $heavy_outputs] over the limit less the margin"
}

# Route the changes incrementally among the wires kept
foreach {layer adjustment} [expr {[info exists touch_layer_adjustments] ? $touch_layer_adjustments : $layer_adjustments}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[dict size $pins] || [dict size $heavy_outputs]} {
  global_route -start_incremental
}

# A buffer at each such pin, which then drives only its stub; the buffer takes the net's loads
set output_buffers {}
set number 0
dict for {name item} $heavy_outputs {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [get_pins [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
    }
  }
  while {[$block findInst macro_output_$number] ne "NULL"} {
    incr number
  }
  set box [$iterm getBBox]
  insert_buffer -load_pins $loads -buffer_cell $touch_driver_buffer \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
    -buffer_name macro_output_$number -net_name macro_output_net_$number
  set buffer_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  set buffer [[$buffer_net getFirstOutput] getInst]
  puts "macro output $name: $touch_driver_buffer [$buffer getName] at the pin drives [llength $loads] loads on [$buffer_net getName]"
  lappend output_buffers [list $name $buffer $net $buffer_net]
  incr number
}

# Put a diode at each pin, on the pin's net
set diodes {}
set number 0
dict for {name items} $pins {
  set iterm [lindex $items 0 1]
  set net [$iterm getNet]
  while {[$block findInst strict_diode_$number] ne "NULL"} {
    incr number
  }
  set diode [odb::dbInst_create $block $diode_master strict_diode_$number]
  set box [$iterm getBBox]
  $diode setLocation [expr {([$box xMin] + [$box xMax] - [$diode_master getWidth]) / 2}] \
    [expr {([$box yMin] + [$box yMax] - [$diode_master getHeight]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  lappend diodes [list $name $diode $net $items]
}

# Legalize the diodes and buffers around the other cells, which are held in place
if {[llength $diodes] || [llength $output_buffers]} {
  set new {}
  foreach item [concat $diodes $output_buffers] {
    dict set new [[lindex $item 1] getName] 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Route the nets that gained a diode or a buffer again
if {[llength $diodes] || [llength $output_buffers]} {
  set rerouted {}
  foreach item $diodes {
    lappend rerouted [lindex $item 2]
  }
  foreach item $output_buffers {
    lappend rerouted [lindex $item 2] [lindex $item 3]
  }
  foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set drc_file $pnr/${stage_name}_drc.rpt
  detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1

  # Repair the rerouted nets' antennas by the flow's own check, a bounded number of rounds
  for {set round 0} {$round < $touch_antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $pnr/${stage_name}_antenna.rpt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
    detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1
  }
  set violations [check_antennas -report_file $pnr/${stage_name}_antenna.rpt]
  puts "antenna nets left: $violations"

  # Stop on any violation that the router leaves
  set handle [open $drc_file]
  set drc [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "router violations left: $drc"
  if {$drc > 0} {
    error "detailed routing left $drc violations, listed in $drc_file"
  }
  if {$violations > 0} {
    error "$violations nets over the flow's antenna rule after the diodes"
  }
}

# Report each diode against its pin
set report [open $pnr/${stage_name}.rpt w]
puts $report "diodes ($antenna_cell) at the strict antenna check's gates of [$block getName], from $::env(DIODES_MARKERS)"
puts $report "[llength $markers] markers, [llength $targets] in [$block getName], $left left to hardened blocks"
foreach item $diodes {
  lassign $item name diode net items
  set iterm [lindex $items 0 1]
  if {[[$diode findITerm A] getNet] ne $net || [$net getWire] eq "NULL"} {
    error "diode [$diode getName] is not on a routed $name net"
  }
  set pin_box [$iterm getBBox]
  set diode_box [$diode getBBox]
  set distance [expr {(abs(([$pin_box xMin] + [$pin_box xMax] - [$diode_box xMin] - [$diode_box xMax]) / 2.0) + \
    abs(([$pin_box yMin] + [$pin_box yMax] - [$diode_box yMin] - [$diode_box yMax]) / 2.0)) / $micron}]
  set ratios [lsort -unique [lmap entry $items {dict get [lindex $entry 0] ratio}]]
  set line [format "%s (%s) on %s: %s at (%.2f, %.2f), %.2f um from the pin; %d markers, ratio %s" \
    $name [[[$iterm getInst] getMaster] getName] [$net getName] [$diode getName] \
    [expr {double([$diode_box xMin]) / $micron}] [expr {double([$diode_box yMin]) / $micron}] $distance \
    [llength $items] [join $ratios ", "]]
  puts $report $line
  puts $line
}
puts $report "[llength $diodes] diodes inserted"
foreach item $output_buffers {
  lassign $item name buffer net buffer_net
  if {[$net getWire] eq "NULL" || [$buffer_net getWire] eq "NULL"} {
    error "macro output $name is not routed through [$buffer getName]"
  }
  lassign [dict get $heavy_outputs $name] load limit
  set box [$buffer getBBox]
  set line [format "macro output %s: %s at (%.2f, %.2f) on %s, %.4f pF at slow before against the limit %.4f" \
    $name [$buffer getName] [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [$buffer_net getName] $load $limit]
  puts $report $line
  puts $line
}
puts $report "[llength $output_buffers] macro output buffers inserted"
close $report
puts "[llength $diodes] diodes and [llength $output_buffers] macro output buffers inserted, report in $pnr/${stage_name}.rpt"

check_supplies
write_stage $stage_out

# Last repair on the routed database, after the repair stage
#
# The repair stage repairs on extracted parasitics, and the nets that it changes on estimates only. In
# run 14 it sized them on wire load models (EST-0027): at the top, sg13g2_buf_1 repeaters came to drive
# up to 0.86 pF, with up to 13 ns of slew behind them, and the sign-off failed setup, slew and
# capacitance on them. This stage:
#   1. at the top, puts the engines on the engine abstract of this run, so that the layout is made
#      with the same LEF as the sign-off reads;
#   2. takes out buffers that drive nothing (the repair stage left one on each scan_out port whose
#      output net kept the port's name) and gives each port's net the port's name again;
#   3. on a fresh extraction, upsizes the drivers of clock nets whose register clock pins have more
#      slew than the target at the typical corner, or splits those pins off behind a new buffer; where
#      the level has port clock settings, reads the port registers' clock arrival against the mean of
#      all registers, and in the rounds that they name moves the late ones behind new leaf buffers
#      higher up their tree;
#   4. on the extraction, grows the drivers of nets over the tightened slew and capacitance limits
#      and buffers the nets left on placement estimates; then, on the extraction read again, repairs
#      setup (later rounds) and hold. A net that the buffering split still reads its old extracted
#      wire there, so a round that the closure settings name repairs hold alone afterwards;
#   5. routes the changed nets again, with antenna repair rounds, and leaves unchanged cells in place.

source flow/stages/kit.tcl
source flow/$level/closure.tcl

set ::clock_tree_built 1
# A round of this stage: the first reads the repair stage's database, each later one the round's before
set round_name [expr {[info exists ::env(TOUCH_ROUND)] ? $::env(TOUCH_ROUND) : 1}]
proc touch_round_out {round} {
  return [expr {$round == 1 ? "6_touch" : "6_touch$round"}]
}
set stage_in [expr {$round_name == 1 ? "6_eco.odb" : "[touch_round_out [expr {$round_name - 1}]].odb"}]
set stage_out [touch_round_out $round_name]
# A round that the closure settings name repairs hold alone on the new extraction: no clock driver,
# no sizing or buffering, and no setup repair, so that every net that it routes again is a hold
# buffer's or one that a hold buffer split
set hold_only [expr {[info exists touch_hold_only_rounds] && $round_name in $touch_hold_only_rounds}]
if {$hold_only} {
  puts "round $round_name repairs hold alone"
}
# A slew round that the closure settings name sizes and buffers for slew and capacitance, with no setup
# repair and no hold repair unless the settings name it for hold too
set slew_only [expr {[info exists touch_slew_rounds] && $round_name in $touch_slew_rounds}]
if {$slew_only} {
  puts "round $round_name repairs slew and capacitance[expr {[info exists touch_slew_hold_rounds] && $round_name in $touch_slew_hold_rounds ? ", then hold" : " alone"}]"
}
set source_db $pnr/$stage_in

if {[info exists touch_reload_abstract] && $touch_reload_abstract && $round_name == 1} {
  # In a session of its own: the engine abstract of this run read as a library of its own, each
  # engine instance swapped to its master, and the old library taken out. A round trip through DEF
  # would lose the flat netlist's escaped names, so the database is kept.
  file copy -force $::env(ENGINE_VIEWS)/engine.lef $pnr/engine_abstract.lef
  set script $pnr/6_touch_abstract.tcl
  set file [open $script w]
  puts $file [join [list \
    "read_db $source_db" \
    {set db [ord::get_db]} \
    {set old [[$db findMaster engine] getLib]} \
    "read_lef -library $pnr/engine_abstract.lef" \
    {set new [[$db findLib engine_abstract] findMaster engine]} \
    {set swapped 0} \
    {foreach inst [[ord::get_db_block] getInsts] {if {[$inst getMaster] ne $new && [[$inst getMaster] getName] eq "engine"} {if {![$inst swapMaster $new]} {error "no swap for [$inst getName]"}; incr swapped}}} \
    {odb::dbLib_destroy $old} \
    {puts "$swapped engine instances on the new abstract"} \
    "write_db $pnr/6_touch_in.odb"] "\n"]
  close $file
  exec openroad -no_init -exit -log $pnr/6_touch_abstract.log $script >@ stdout 2>@ stderr
  read_stage 6_touch_in.odb {slow fast typ}
  puts "loaded $pnr/6_touch_in.odb with $::env(ENGINE_VIEWS)/engine.lef"
} else {
  # A later round keeps the abstract that the first put the engines on
  read_stage $stage_in {slow fast typ}
}
apply_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc report_corners {label} {
  foreach corner {slow fast typ} {
    puts [format "%s %s setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f" $label $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

# 2. Buffers whose output reaches no pin and no port, in rounds, since taking one out can leave the
# buffer in front of it driving nothing
set taken 0
while 1 {
  set dangling {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match sg13g2_buf_* [$master getName]]} continue
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend dangling [list $inst NULL]
      continue
    }
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      lappend dangling [list $inst $net]
    }
  }
  if {[llength $dangling] == 0} break
  foreach item $dangling {
    lassign $item inst net
    puts "dangling buffer [$inst getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr taken
  }
}
puts "$taken dangling buffers taken out"
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[$net getName] ne $name && [$block findNet $name] eq "NULL"} {
    puts "net [$net getName] renamed $name"
    $net rename $name
    incr renamed
  }
}
puts "$renamed port nets renamed to their ports"

# Each signal net's pins and their cells' places and masters, to find what this stage changes
proc net_signatures {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set before [net_signatures $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# 3. Extracted parasitics from a session of their own, and the clock nets' drivers upsized where a
# register clock pin is over the target slew at the typical corner
write_db $pnr/${stage_out}_before.odb
exec env EXTRACT_DB=$pnr/${stage_out}_before.odb EXTRACT_SPEF=$pnr/${stage_out}_before.spef \
  openroad -no_init -exit -log $pnr/${stage_out}_extract.log flow/stages/extract.tcl >@ stdout 2>@ stderr
read_extraction $pnr/${stage_out}_before.spef
report_corners "extracted before repair"
report_checks -path_delay min -scene slow -digits 3
report_checks -path_delay max -scene slow -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Global routing follows every edit from here on, with the capacity that the closure settings give
# it: the nets that change are routed among wires that already fill most of their tracks
foreach {layer adjustment} [expr {[info exists touch_layer_adjustments] ? $touch_layer_adjustments : $layer_adjustments}] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Register clock pins over the target slew at the typical corner, with that slew; the slow
# corner's slew bounds the typical one and sifts the pins first
proc clock_pins_over {target} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $target} continue
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
      error "unread slew report for [get_full_name $pin]: $text"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $target} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}
# Each driver of such pins takes the next size of the tree's buffers; where it has the largest
# already, the pins over the target move behind a new leaf buffer at their centre. A slew round
# repairs no hold after it, so it leaves the tree alone: in run 43 the top's slew round split one
# leaf net, and the sign-off read -0.017 ns of hold at a flop behind the new buffer and 232 ps of
# slew at one left on the old net.
set clock_upsized 0
set clock_split 0
for {set round 0} {$round < ($hold_only || $slew_only ? 0 : 2)} {incr round} {
  set drivers {}
  foreach item [clock_pins_over $touch_clock_slew_ns] {
    lassign $item name slew
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    if {$driver eq ""} continue
    set cell [get_cells -of_objects $driver]
    dict lappend drivers [get_full_name $cell] $name
    puts [format "clock pin %s %.3f ns at typ behind %s (%s)" $name $slew [get_full_name $cell] [get_property $cell ref_name]]
  }
  if {[dict size $drivers] == 0} break
  dict for {name pins} $drivers {
    set master [get_property [get_cells $name] ref_name]
    set at [lsearch -exact $clock_buffers $master]
    if {$at >= 0 && $at < [llength $clock_buffers] - 1} {
      set bigger [lindex $clock_buffers [expr {$at + 1}]]
      replace_cell [get_cells $name] $bigger
      puts "clock driver $name $master -> $bigger"
      incr clock_upsized
      continue
    }
    set xs 0.0
    set ys 0.0
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [[$iterm getInst] getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0 / $::micron}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
    }
    set location [list [expr {$xs / [llength $pins]}] [expr {$ys / [llength $pins]}]]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $clock_leaf_buffer -location $location \
      -buffer_name clock_split_$clock_split -net_name clock_split_net_$clock_split
    # The resizer may append a number to the names given, so the new net is found from a load pin
    set net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    $net setSigType CLOCK
    set split [[$net getFirstOutput] getInst]
    puts "clock driver $name ($master): [llength $pins] pins behind new buffer [$split getName] on [$net getName]"
    incr clock_split
  }
}
puts "$clock_upsized clock drivers upsized, $clock_split new leaf buffers"

# 3b. Where the level has port clock settings: the port registers' distance from the mean clock
# arrival on the extraction, and in the rounds that the settings name, the late ones moved behind new
# leaf buffers higher up their tree (flow/stages/port_clocks.tcl). A later round's extraction reads them.
if {[file exists flow/$level/port_clocks.tcl]} {
  source flow/stages/port_clocks.tcl
  source flow/$level/port_clocks.tcl
  set port_cells [port_register_cells $block $port_clock_constant_ports]
  lassign [report_port_arrivals "extracted before repair" $port_clock $port_cells $port_clock_window_ns] late arrivals means
  if {!$hold_only && !$slew_only && $round_name in $port_clock_rounds && [llength $late]} {
    set moved [move_late_port_registers $block $port_clock $late $arrivals $means $port_clock_target_ns \
      $port_clock_buffer $port_clock_fanout $port_clock_levels port_clock_$round_name]
    puts "$moved late port registers moved"
  }
}

# 4. Slew and capacitance on the extraction, with limits tightened by the margins: a driver with a
# larger approved size of its own kind takes it, which leaves its net and so its extracted
# parasitics as they are. Nets whose driver can grow no more are buffered by the resizer on
# placement estimates, with every other net held (a repair on the extraction left the nets that it
# changed on wire load models, and one on global routes read hold 0.4 ns worse than the extraction
# and could not build some nets' route trees, RSZ-0074).
proc violating_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set drivers {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> name value]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq ""} continue
    set key [get_full_name $driver]
    # A slew miss makes the driver grow; a capacitance miss only past the driver's own limit
    set load 0.0
    set forced [expr {$kind eq "slew"}]
    if {$kind eq "capacitance"} {
      set load $value
    }
    if {[dict exists $drivers $key]} {
      lassign [dict get $drivers $key] - other_load other_forced
      set load [expr {max($load, $other_load)}]
      set forced [expr {$forced || $other_forced}]
    }
    dict set drivers $key [list [[sta::sta_to_db_net $net] getName] $load $forced]
  }
  # Macro input pins against their own slew limits with the margin, which the design's limit above
  # does not tighten (the engine's sign-off read an SRAM data input 2 ps over its 0.5952 ns)
  dict for {master limit} $::touch_macro_slew_ns {
    set limit [expr {$limit * (1.0 - $::touch_macro_slew_margin / 100.0)}]
    set cells [get_cells -quiet -filter "ref_name == $master"]
    if {[llength $cells] == 0} continue
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction==input"] {
      if {[get_property $pin slew_max] <= $limit} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq ""} continue
      set key [get_full_name $driver]
      set load [expr {[dict exists $drivers $key] ? [lindex [dict get $drivers $key] 1] : 0.0}]
      dict set drivers $key [list [[sta::sta_to_db_net $net] getName] $load 1]
    }
  }
  # Pins that the closure settings name for a later round, from the sign-off's report of an earlier one
  if {$::round_name > 1 && [info exists ::touch_later_grow_pins]} {
    foreach name $::touch_later_grow_pins {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {$driver eq ""} {
        error "no driver for $name"
      }
      set key [get_full_name $driver]
      set load [expr {[dict exists $drivers $key] ? [lindex [dict get $drivers $key] 1] : 0.0}]
      dict set drivers $key [list [[sta::sta_to_db_net $net] getName] $load 1]
    }
  }
  return $drivers
}
# Output pins' capacitance limits of the standard cells at the slow corner, from its Liberty
proc cell_cap_limits {file default} {
  set limits {}
  set handle [open $file]
  set cell ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([\d.]+)} $line -> limit]} {
      dict set limits $cell $limit
    }
  }
  close $handle
  return $limits
}
set cap_limits [cell_cap_limits $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $touch_max_capacitance_pf]
proc cap_limit {master} {
  if {[dict exists $::cap_limits $master]} {
    return [dict get $::cap_limits $master]
  }
  return $::touch_max_capacitance_pf
}
# Approved sizes of a cell's kind larger than its own, smallest first
proc larger_sizes {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem size]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $cell]
    if {![regexp "^${stem}(\\d+)\$" $name -> other]} continue
    if {$other <= $size || [get_property $cell dont_use]} continue
    dict set found $other $name
  }
  return [lmap size [lsort -integer [dict keys $found]] {dict get $found $size}]
}
set slew_limit_scale [expr {1.0 - $touch_slew_margin / 100.0}]
set cap_limit_scale [expr {1.0 - $touch_cap_margin / 100.0}]
# The libraries' smallest limits, tightened by the margins, find the candidates; each is then held
# to its own cell's limit with the margin
set_max_transition [expr {$touch_max_slew_ns * $slew_limit_scale}] [current_design]
set_max_capacitance [expr {$touch_max_capacitance_pf * $cap_limit_scale}] [current_design]
# Grow drivers over their limits in rounds, on the parasitics loaded
proc grow_drivers {} {
  for {set round 0} {$round < 4} {incr round} {
    set drivers [violating_drivers]
    set changed 0
    dict for {name item} $drivers {
      lassign $item net load forced
      if {[dict exists $::to_buffer $net]} continue
      set cell [get_cells -of_objects [get_pins $name]]
      set master [get_property $cell ref_name]
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [[$::block findNet $net] getSigType] eq "CLOCK"} {
        dict set ::to_buffer $net $master
        continue
      }
      # Within its own limit and no slew miss: nothing to do
      if {!$forced && $load <= [cap_limit $master] * $::cap_limit_scale} continue
      set choice ""
      foreach bigger [larger_sizes $master] {
        set choice $bigger
        if {$load <= [cap_limit $bigger] * $::cap_limit_scale} break
      }
      if {$choice eq ""} {
        dict set ::to_buffer $net $master
        continue
      }
      replace_cell $cell $choice
      puts [format "driver %s %s -> %s for %s (%.3f pF)" [get_full_name $cell] $master $choice $net $load]
      incr ::upsized
      incr changed
    }
    puts "sizing round $round: [dict size $drivers] drivers over the smallest tightened limits, $changed upsized"
    # A named pin's driver grows once
    set ::touch_later_grow_pins {}
    if {$changed == 0} break
  }
}
set upsized 0
set to_buffer {}
# A later round may lift the constraints' case analysis from the ports that the closure settings
# name, so that their nets are sized and buffered like any other: while the constraints held it
# constant, the resizer left the top's scan_mode net unbuffered in both rounds of run 15 (6.5 mm behind
# one buffer, 5.99 ns of slew at its far end in the sign-off). The case analysis stands again before
# hold repair.
set freed_ports [expr {$round_name > 1 && !$hold_only && [info exists touch_later_free_ports] ? $touch_later_free_ports : {}}]
foreach {port value} $freed_ports {
  unset_case_analysis [get_ports $port]
  puts "case analysis lifted from $port for sizing"
}
if {!$hold_only} {
  grow_drivers
}
puts "$upsized drivers upsized, [dict size $to_buffer] nets left to buffer"
# Back to the libraries' own limits, which the resizer's margins then tighten
set_max_transition 100 [current_design]
set_max_capacitance 100 [current_design]

# In a slew round, each net left whose extracted slew is over the library limit less the margin gets a
# buffer at its standard-cell driver, which then drives only that short stub: the resizer's buffering on
# placement estimates left u_reg_file.read_word[12] (a sg13g2_nand3_1 on 515 um of wire) at 2.589 ns
# against 2.507 in run 22's sign-off
if {$slew_only} {
  set_max_transition [expr {$touch_max_slew_ns * (1.0 - $touch_driver_buffer_margin / 100.0)}] [current_design]
  set heavy {}
  dict for {name item} [violating_drivers] {
    set net [lindex $item 0]
    if {[dict exists $to_buffer $net]} {
      dict set heavy $net $name
    }
  }
  set_max_transition 100 [current_design]
  set driver_buffers 0
  dict for {net name} $heavy {
    set db_net [$block findNet $net]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0} {
      puts "net $net over the slew limit less the margin is left as it is"
      continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    set box [[$driver getInst] getBBox]
    insert_buffer -load_pins $loads -buffer_cell $touch_driver_buffer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
      -buffer_name touch_driver_${round_name}_$driver_buffers -net_name touch_driver_net_${round_name}_$driver_buffers
    puts "net $net: $touch_driver_buffer at its driver $name"
    dict unset to_buffer $net
    incr driver_buffers
  }
  puts "$driver_buffers buffers at drivers, [dict size $to_buffer] nets left as they are"
  set to_buffer {}
}

# The nets left are buffered on placement estimates, every other net held
if {[dict size $to_buffer] > 0} {
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    if {[dict exists $to_buffer [$net getName]]} {
      puts "net [$net getName] to buffer, driver [dict get $to_buffer [$net getName]]"
      continue
    }
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  estimate_parasitics -placement
  # A later round may bound the wire length, for long nets whose placement estimate hides their slew
  set wire_bound [expr {$round_name > 1 && [info exists touch_later_max_wire_um] ? [list -max_wire_length $touch_later_max_wire_um] : {}}]
  repair_design -slew_margin $touch_slew_margin -cap_margin $touch_cap_margin {*}$wire_bound
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  read_extraction $pnr/${stage_out}_before.spef
}
foreach {port value} $freed_ports {
  set_case_analysis $value [get_ports $port]
}
report_corners "extracted after sizing"

# 4b. In the rounds that the closure settings name, each driver on a slow-corner path under the setup
# margin whose slew there exceeds touch_setup_buffer_slew_ns, and that has no larger approved size,
# gets touch_driver_buffer at its output, which then drives the net's loads. Setup repair on
# placement estimates cannot mend such a net: in runs 42 and 44 global placement put
# u_preacc/_1390_ (sg13g2_xnor2_1) and _1392_ (sg13g2_nand3_1) on opposite sides of the sample store,
# which neither vertical layer crosses, so that their nets run round it (0.13 and 0.12 pF, 1.7 and
# 1.8 ns of slew on the extraction); the estimates saw them straight, and the repair's credit was lost
# when the changed nets were routed. A strong buffer's delay changes little with the wire that its
# net gets. The nets that the buffers change are timed on placement estimates; every other net keeps
# its extraction. Drivers with a larger size are left to the setup repair's sizing, which keeps the
# extracted net.
set setup_buffers 0
if {!$hold_only && !$slew_only && [info exists touch_setup_buffer_rounds] && $round_name in $touch_setup_buffer_rounds} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $touch_later_setup_margin] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set name [get_full_name $pin]
      if {[dict exists $candidates $name]} continue
      set slew [get_property $pin slew_max]
      if {$slew > $touch_setup_buffer_slew_ns} {
        dict set candidates $name [list $slew [get_property $path_end slack]]
      }
    }
  }
  puts "[dict size $candidates] drivers on paths under the setup margin with a slew over $touch_setup_buffer_slew_ns ns"
  if {[dict size $candidates] > 0} {
    # Placement estimates for the nets that the buffers change, the extraction for every other net
    estimate_parasitics -placement
    read_extraction $pnr/${stage_out}_before.spef
  }
  dict for {name item} $candidates {
    lassign $item slew slack
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set db_net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [$db_net getSigType] eq "CLOCK" || [llength [$db_net getBTerms]] > 0} {
      puts "driver $name ($master) on a macro, clock or port net is left to the setup repair"
      continue
    }
    if {[llength [larger_sizes $master]] > 0} {
      puts "driver $name ($master) has a larger size and is left to the setup repair"
      continue
    }
    set loads {}
    foreach iterm [$db_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    set box [[$driver getInst] getBBox]
    insert_buffer -load_pins $loads -buffer_cell $touch_driver_buffer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]] \
      -buffer_name touch_setup_${round_name}_$setup_buffers -net_name touch_setup_net_${round_name}_$setup_buffers
    puts [format "driver %s (%s, %.3f ns of slew, path slack %.3f ns): %s at its output for %d loads" \
      $name $master $slew $slack $touch_driver_buffer [llength $loads]]
    incr setup_buffers
  }
  puts "$setup_buffers buffers at drivers of setup paths"
  report_corners "after buffers at setup paths' drivers"
}

# Setup on the extraction in a later round, where the closure settings give a margin: the repair
# stage's setup repair sized the nets that it changed on wire load models
if {$round_name > 1 && !$hold_only && !$slew_only && [info exists touch_later_setup_margin]} {
  if {[sta::worst_slack -max -scene slow] < $touch_later_setup_margin} {
    report_checks -path_delay max -scene slow -digits 3 -group_path_count 3
    repair_timing -setup -setup_margin $touch_later_setup_margin -skip_gate_cloning -skip_buffer_removal
  }
  report_corners "extracted after setup repair"
}

# Hold on the extraction, where a corner is under the margin
set hold_worst [tcl::mathfunc::min {*}[lmap corner {slow fast typ} {sta::worst_slack -min -scene $corner}]]
# A hold-only round may take a margin of its own from the closure settings
set touch_round_hold_margin [expr {$hold_only && [info exists touch_hold_only_margin] ? $touch_hold_only_margin : $touch_hold_margin}]
# A slew round that the closure settings name repairs hold after its sizing and buffering, where it is
# the last round and the round before it moved port registers' clocks on estimates
set slew_hold [expr {$slew_only && [info exists touch_slew_hold_rounds] && $round_name in $touch_slew_hold_rounds}]
if {(!$slew_only || $slew_hold) && $hold_worst < $touch_round_hold_margin} {
  puts "hold repair with a margin of $touch_round_hold_margin ns"
  repair_timing -hold -hold_margin $touch_round_hold_margin \
    {*}[expr {[info exists hold_buffer_percent] ? [list -max_buffer_percent $hold_buffer_percent] : {}}]
}
report_corners "extracted after repair"

# The engine grows drivers again after hold repair, whose buffers load some nets further: an SRAM
# data input's slew came to 0.597 ns against 0.5952 through a hold buffer on its net
if {[info exists touch_grow_after_hold] && $touch_grow_after_hold} {
  set_max_transition [expr {$touch_max_slew_ns * $slew_limit_scale}] [current_design]
  set_max_capacitance [expr {$touch_max_capacitance_pf * $cap_limit_scale}] [current_design]
  grow_drivers
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  puts "$upsized drivers upsized in all after hold repair"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Legalize the new and resized cells around the others, which are held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]} {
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
check_supplies

# 5. Nets whose pins, or whose cells' places or masters, changed lose their wires and are routed again
set after [net_signatures $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    incr new_cells
  }
}
puts "[llength $changed] nets to route again, $new_cells new cells"
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Nets whose new global route runs far outside their pins' box
set detours 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} continue
  set gx {}
  set gy {}
  foreach guide $guides {
    set box [$guide getBox]
    lappend gx [$box xMin] [$box xMax]
    lappend gy [$box yMin] [$box yMax]
  }
  set pins [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
  set route [expr {double([tcl::mathfunc::max {*}$gx] - [tcl::mathfunc::min {*}$gx] + [tcl::mathfunc::max {*}$gy] - [tcl::mathfunc::min {*}$gy]) / $micron}]
  if {$route > 2.0 * $pins + 200.0} {
    puts [format "detoured net %s: pins %.0f um, route %.0f um" [$net getName] $pins $route]
    incr detours
  }
}
puts "$detours nets detoured after the incremental global route"

detailed_route -output_drc $pnr/${stage_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Rerouted nets can break antenna rules again: repair and route until none is left, a bounded
# number of rounds
for {set round 0} {$round < $touch_antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $pnr/${stage_out}_antenna.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} break
  repair_antennas $antenna_cell -iterations 1 -ratio_margin $antenna_margin
  detailed_route -output_drc $pnr/${stage_out}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}
puts "antenna nets left: [check_antennas -report_file $pnr/${stage_out}_antenna.rpt]"
global_connect
check_supplies

write_stage $stage_out.odb

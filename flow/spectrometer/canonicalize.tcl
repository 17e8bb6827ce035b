# Black box parameters
#
# The frontend copies the generate variables of a black box's own body onto its
# instances as parameters, which the engine does not have. Remove them so that
# the netlist instantiates the engine exactly as the RTL does.
foreach module $::env(SYNTH_BLACKBOXES) {
  set text [tee -q -s result.string dump t:$module]
  set names {}
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
    lappend names $name
  }
  set names [lsort -unique $names]
  if {[llength $names]} {
    puts "Removing parameters [join $names] from $module instances"
    foreach name $names {
      setparam -unset $name t:$module
    }
  }
}

# South stages
#
# Each engine keeps its own south pipeline in the band beside it. Flat synthesis would merge
# the four stages, whose inputs are equal, into one that drives every engine along the strip.
setattr -mod -set keep_hierarchy 1 top_south_stage*

# Register stages on the phase broadcast

source flow/stages/kit.tcl
read_physical
read_timing typ
read_verilog $::env(TARGETS_NETLIST)
link_design $level
set block [ord::get_db_block]
set data_pin $::env(TARGETS_DATA_PIN)
set block_pins $::env(TARGETS_BLOCK_PINS)

proc name_of {object} {
  string map {\\ {}} [$object getName]
}

# Registers by their database instance
foreach cell [all_registers -cells] {
  set register([sta::sta_to_db_inst $cell]) 1
}
puts "registers [array size register]"

# Follow one net through combinational cells to register data pins and block pins
proc walk {net stage {origin port}} {
  set reached {}
  set pending [list $net]
  array set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock]} {
        if {[string match $::block_pins $pin]} {
          puts "reach [name_of $inst] $pin $stage $origin"
        }
      } elseif {[info exists ::register($inst)]} {
        if {$pin eq $::data_pin} {
          lappend reached $inst
        }
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# Start at the predictor register, or at the block's phase ports
set frontier {}
if {$level eq "engine"} {
  foreach bterm [$block getBTerms] {
    if {[string match $block_pins [name_of $bterm]]} {
      set firsts [lsort -unique [walk [$bterm getNet] 0]]
      puts "port [name_of $bterm] [llength $firsts] [lmap inst [lrange $firsts 0 1] {name_of $inst}]"
    }
  }
  puts "done"
  exit
}
foreach inst [$block getInsts] {
  if {[info exists register($inst)] && [string match $::env(TARGETS_START) [name_of $inst]]} {
    lappend frontier $inst
  }
}
puts "start [llength $frontier] [lmap inst [lrange $frontier 0 1] {name_of $inst}]"

# Count the block pins of each instance that the broadcast should reach
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [string match $block_pins [[$iterm getMTerm] getName]]} {
      incr count
    }
  }
  if {$count > 0} {
    puts "block [name_of $inst] $count"
  }
}

# Step one register stage at a time from the predictor
set stage 0
set limit $::env(TARGETS_STAGE_LIMIT)
while {[llength $frontier] > 0 && $stage <= $limit} {
  set next {}
  foreach inst $frontier {
    set visited($inst) 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next {*}[walk [$iterm getNet] $stage [name_of $inst]]
      }
    }
  }
  incr stage
  set frontier {}
  foreach inst [lsort -unique $next] {
    if {[info exists visited($inst)]} {
      puts "loop [name_of $inst] $stage"
    } else {
      lappend frontier $inst
    }
  }
  if {[llength $frontier] > 0} {
    puts "stage $stage [llength $frontier] [lmap inst [lrange $frontier 0 1] {name_of $inst}]"
  }
}
puts "done"

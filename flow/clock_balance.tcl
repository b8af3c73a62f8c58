# CLOCK BALANCE
# Sourced by the clock tree stage after the tree builder has made the trees below the rib ends,
# with the design on global routes. Each rib end, each leaf cell (a builder leaf buffer or a
# clock gate that drives registers), each SRAM clock gate and each clock inverter of the design
# is a unit, with the clock arrivals of the registers and macros that it reaches. Units are only
# ever brought later, by sg13g2_buf_1 cells (about 0.1 ns each at the slow corner) in front of
# their clock input, so the latest register sets the insertion delay and nothing on its way is
# slowed:
#
# * rib ends until their latest registers come with the latest register of the tree
# * leaf cells more than the leaf window before the latest register, to the leaf aim before it
# * SRAM clock gates to the register mean less the SRAM lead
# * clock inverters to the falling margin before the latest register
#
# The clock inverters feed the falling-edge registers, most of them the SRAM write registers.
# Their half-cycle paths from the bank request and crossbar write value registers set the slow
# corner's setup slack (R14 layout: -0.165 ns with every clock pin at one arrival), so they are
# clocked late on purpose; their paths on to the SRAM pins had 2.8 ns and more to spare.
source [file join [file dirname [info script]] clock_units.tcl]

# A clock inverter of the design (one of the copies of the inverter that gives the falling-edge
# registers their clock), told from logic inverters by a tree cell driving its input.
proc clock_inverter {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match *_inv_* [$master getName]] || [string match clock_* $name] || [string match clkbuf_* $name]} {
    return 0
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      return [expr {[string match clkbuf_* $driver] || [string match clock_* $driver]}]
    }
  }
  return 0
}

# The design's clock inverters, and the builder's clones of them, come at the smallest drive and
# drive the builder's tree of their tile: they take the tree's inverter, and are kept from repair
# (R14 trials: 0.53 ns of slew behind an sg13g2_inv_1 copy on the routed tree).
set clock_inverters {}
set tree_inverter_master [[ord::get_db] findMaster $clock_tree_inverter]
foreach inst [[ord::get_db_block] getInsts] {
  if {[clock_inverter $inst]} {
    if {[[$inst getMaster] getName] ne $clock_tree_inverter} {
      $inst swapMaster $tree_inverter_master
    }
    lappend clock_inverters [$inst getName]
  }
}
puts "clock balance: [llength $clock_inverters] clock inverters take $clock_tree_inverter"

# A leaf cell drives register clock pins and no other clock cell: a builder buffer or a clock
# gate of the registers, not an SRAM gate. Leaf cells behind a clock inverter belong to that
# inverter's unit.
proc leaf_cell {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set output [clock_cell_output $inst]
  if {$output eq "GCLK"} {
    if {[string match clock_* $name]} {
      return 0
    }
  } elseif {![string match clkbuf_* $name] || $output ne "X"} {
    return 0
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [[$iterm getInst] getMaster]
    if {[$load isBlock] || [$load findMTerm GCLK] ne "NULL" || [$load findMTerm X] ne "NULL" || [$load findMTerm Y] ne "NULL"} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

proc behind_inverter {inst} {
  global clock_inverters
  set input [$inst findITerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
  for {set guard 0} {$guard < 20} {incr guard} {
    set net [$input getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clock_* [$driver getName]]} {
      return 0
    }
    if {[$driver getName] in $clock_inverters} {
      return 1
    }
    set input [$driver findITerm [expr {[[$driver getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The rib end above a clock cell of the core clock, or nothing for the fabric clock.
proc rib_end_of {inst} {
  for {set guard 0} {$guard < 30} {incr guard} {
    set input [$inst findITerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^clock_rib_\d+_\d+_\d+_\d+$} [$driver getName]]} {
      return [$driver getName]
    }
    set inst $driver
  }
  return ""
}

# UNITS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_period [expr {[get_property [get_clocks $clock_tree_port] period] / 2.0}]
set rib_units {}
set leaf_units {}
set other_units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_rib_\d+_\d+_\d+_\d+$} $name]} {
    dict set rib_units $name [list $name/A [unit_sinks [[$inst findITerm Y] getNet]] register]
  } elseif {[clock_inverter $inst]} {
    dict set other_units $name [list $name/A [unit_sinks [[$inst findITerm Y] getNet] 1] falling]
  } elseif {[string match clock_tap_sram_* $name]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
        dict set other_units $gate [list $gate/CLK [unit_sinks [[[$iterm getInst] findITerm GCLK] getNet]] sram]
      }
    }
  } elseif {[leaf_cell $inst] && ![behind_inverter $inst] && [rib_end_of $inst] ne ""} {
    set output [clock_cell_output $inst]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    dict set leaf_units $name [list $name/$input [unit_sinks [[$inst findITerm $output] getNet]] leaf]
  }
}
if {[dict size $rib_units] == 0 || [dict size $leaf_units] == 0} {
  error "clock balance: [dict size $rib_units] rib ends and [dict size $leaf_units] leaf cells found"
}

proc register_mean {} {
  global rib_units
  set total 0.0
  set count 0
  dict for {name unit} $rib_units {
    set pins [llength [lindex $unit 1]]
    set total [expr {$total + $pins * [mean_arrival [lindex $unit 1]]}]
    incr count $pins
  }
  return [expr {$total / $count}]
}

# Buffers in front of a unit's clock input, beside it. Counts are rounded down, since a buffer in
# front of an inverter or gate takes a little more than its nominal delay, and the next rounds
# correct them.
proc delay_unit {input deficit} {
  global block dbu clock_balance_buffer clock_balance_delay
  set box [[$block findITerm $input] getBBox]
  set count [expr {max(1, int($deficit / $clock_balance_delay))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $input] \
      -buffer_name clock_balance -net_name clock_balance_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  return $count
}

# Rounds of one kind of unit: measure on the global routes, add buffers, route the new nets.
# The target is a procedure of the round's register mean; a unit earlier than its target by the
# step or more gets buffers.
proc balance_rounds {label units target_proc {window 0.0}} {
  global clock_balance_rounds clock_balance_step
  set added 0
  for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -global_routing
    set mean [register_mean]
    global_route -start_incremental
    set inserted 0
    set early 0
    set means {}
    dict for {name unit} $units {
      lassign $unit input pins
      set arrival [mean_arrival $pins]
      lappend means $arrival
      set target [$target_proc $mean $name]
      if {$window > 0.0 && $target - $arrival < $window} {
        continue
      }
      set deficit [expr {$target - $arrival}]
      if {$deficit < $clock_balance_step} {
        continue
      }
      incr early
      incr inserted [delay_unit $input $deficit]
    }
    clear_delay_rules clock_balance_net*
    # The new cells are legalized before their nets are routed: stacked where they were put,
    # they read 0.1 to 0.15 ns less on a chain of ten than once the rows had spread them.
    if {$inserted > 0} {
      detailed_placement
    }
    global_route -end_incremental
    puts [format "clock balance: %s round %d, %d units from %.3f to %.3f ns, register mean %.3f ns, %d early, %d buffers" \
      $label $round [dict size $units] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $mean $early $inserted]
    incr added $inserted
    if {$inserted == 0} {
      break
    }
  }
  return $added
}

# RIB ENDS
# Each rib end is brought later until its latest registers come with the latest registers of the
# latest rib end, so that the insertion delay stays where the builder left it and every rib end's
# registers end at the same time. A rib end's spread then lies below that common end.
proc latest_arrival {pins} {
  global half_period
  set latest -1e9
  foreach entry $pins {
    lassign $entry pin inversions
    set arrival [expr {[get_property [get_pins $pin] arrival_max_rise] - ($inversions % 2) * $half_period}]
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}
estimate_parasitics -global_routing
set latest_register -1e9
dict for {name unit} $rib_units {
  set latest_register [expr {max($latest_register, [latest_arrival [lindex $unit 1]])}]
}
proc rib_target {mean name} {
  global latest_register rib_units
  # A rib end's target mean lies as far below the latest register as its own latest register
  # lies above its mean.
  set pins [lindex [dict get $rib_units $name] 1]
  return [expr {$latest_register - [latest_arrival $pins] + [mean_arrival $pins]}]
}
set added [balance_rounds "rib end" $rib_units rib_target]

# LEAF CELLS
# Inside a rib end the builder reaches some leaf cells early, mostly shallow branches.
estimate_parasitics -global_routing
set latest_register -1e9
dict for {name unit} $rib_units {
  set latest_register [expr {max($latest_register, [latest_arrival [lindex $unit 1]])}]
}
proc leaf_target {mean name} {
  global clock_leaf_aim latest_register
  return [expr {$latest_register - $clock_leaf_aim}]
}
incr added [balance_rounds "leaf cell" $leaf_units leaf_target [expr {$clock_leaf_window - $clock_leaf_aim}]]

# SRAM GATES AND CLOCK INVERTERS
estimate_parasitics -global_routing
set latest_register -1e9
dict for {name unit} $rib_units {
  set latest_register [expr {max($latest_register, [latest_arrival [lindex $unit 1]])}]
}
proc other_target {mean name} {
  global other_units clock_sram_lead_aim clock_falling_margin latest_register
  if {[lindex [dict get $other_units $name] 2] eq "sram"} {
    return [expr {$mean - $clock_sram_lead_aim}]
  }
  return [expr {$latest_register - $clock_falling_margin}]
}
incr added [balance_rounds "SRAM gate and clock inverter" $other_units other_target]

estimate_parasitics -global_routing
set rib_means {}
dict for {name unit} $rib_units {
  lappend rib_means [mean_arrival [lindex $unit 1]]
}
set sram_means {}
dict for {name unit} $other_units {
  if {[lindex $unit 2] eq "sram"} {
    lappend sram_means "$name [format %.3f [mean_arrival [lindex $unit 1]]]"
  }
}
puts "clock balance: SRAM clock pins at [join $sram_means {, }] ns"
puts [format "clock balance: rib ends from %.3f to %.3f ns, register mean %.3f ns, %d buffers" \
  [tcl::mathfunc::min {*}$rib_means] [tcl::mathfunc::max {*}$rib_means] [register_mean] $added]

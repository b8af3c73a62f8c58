# CLOCK UNITS
# Procedures of the clock balance
proc clock_cell_output {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return GCLK
  }
  if {[$master findMTerm X] ne "NULL"} {
    return X
  }
  return Y
}

# A delay cell put on a spine, rib or tree net takes that net's routing rule onto its own output
# net. The rule's wide Metal2 and Metal3 sent such a net of 13 um round a 90 um detour, and the
# cell's slew to 0.36 ns (R16 trials), so the delay cells' nets keep the default rule.
proc clear_delay_rules {pattern} {
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# Clock pins behind a net, each with the number of clock inverters on its way.
proc unit_sinks {net {inversions 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] || [$master findMTerm GCLK] eq "NULL" && $pin ne "A"} {
      lappend pins [list "[$inst getName]/$pin" $inversions]
      continue
    }
    set output [clock_cell_output $inst]
    set next [expr {$output eq "Y" ? $inversions + 1 : $inversions}]
    set pins [concat $pins [unit_sinks [[$inst findITerm $output] getNet] $next]]
  }
  return $pins
}

# Registers behind an odd number of clock inverters take the falling edge, half a period later.
proc mean_arrival {pins} {
  global half_period
  set total 0.0
  foreach entry $pins {
    lassign $entry pin inversions
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock units: no clock arrival at $pin ($arrival)"
    }
    set total [expr {$total + $arrival - ($inversions % 2) * $half_period}]
  }
  return [expr {$total / [llength $pins]}]
}

# Leaf cells with the clock pins behind them, the inverter copies' registers on the falling edge.
proc leaf_units_of {names} {
  global block
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    set output [clock_cell_output $inst]
    set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
    set inversions [expr {$output eq "Y" ? 1 : 0}]
    dict set found $name [list $name/$input [unit_sinks [[$inst findITerm $output] getNet] $inversions]]
  }
  return $found
}

# ROUTED SINKS
# Every core_clk register and SRAM clock pin with its arrival, the falling-edge registers' counted
# from the falling source edge, and the SRAM pins among them
proc sink_arrivals {} {
  global clock_tree_port half_period
  set arrivals [dict create]
  set srams [dict create]
  set falling [dict create]
  foreach pin [all_registers -clock_pins -fall_clock $clock_tree_port] {
    dict set falling [get_full_name $pin] 1
  }
  foreach pin [all_registers -clock_pins -rise_clock $clock_tree_port] {
    dict set arrivals [get_full_name $pin] {}
  }
  foreach name [dict keys $falling] {
    dict set arrivals $name {}
  }
  foreach name [dict keys $arrivals] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock units: no clock arrival at $name ($arrival)"
    }
    if {[dict exists $falling $name]} {
      set arrival [expr {$arrival - $half_period}]
    }
    dict set arrivals $name $arrival
    set cell [get_cells [string range $name 0 [string last / $name]-1]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set srams $name 1
    }
  }
  list $arrivals $srams
}

proc spread_summary {label arrivals srams} {
  set sram_times {}
  set register_times {}
  dict for {name arrival} $arrivals {
    if {[dict exists $srams $name]} {
      lappend sram_times $arrival
    } else {
      lappend register_times $arrival
    }
  }
  set earliest [tcl::mathfunc::min {*}$sram_times {*}$register_times]
  set latest [tcl::mathfunc::max {*}$sram_times {*}$register_times]
  puts [format "%s, registers %.3f to %.3f ns, SRAM pins %.3f to %.3f ns, spread %.3f ns" $label \
    [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] [expr {$latest - $earliest}]]
  return [tcl::mathfunc::min {*}$sram_times]
}

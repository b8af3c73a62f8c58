# CLOCK BALANCE
# Sourced by the clock tree stage after the tile trees are built. Each register tap and each
# clock gate or inverter is a unit, with the mean clock arrival of the registers and macros that
# it reaches. Units that come early get buffers in front of them until they reach the latest
# unit, and the SRAM clock gates are brought to lead the registers by the SRAM lead.
proc clock_cell_output {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return GCLK
  }
  if {[string match *_inv_* [$master getName]]} {
    return Y
  }
  return ""
}

# Clock pins behind a net, through buffers but not through other clock cells.
proc unit_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match *_buf_* [$master getName]]} {
      set pins [concat $pins [unit_sinks [[$inst findITerm X] getNet]]]
    } elseif {[clock_cell_output $inst] eq ""} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

# Registers behind a clock inverter take the falling edge, half a period later.
proc mean_arrival {pins offset} {
  set total 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock balance: no clock arrival at $pin ($arrival)"
    }
    set total [expr {$total + $arrival - $offset}]
  }
  return [expr {$total / [llength $pins]}]
}

# UNITS
# A unit is the input pin that its buffers go in front of, with the pins it reaches.
set block [ord::get_db_block]
set half_period [expr {[get_property [get_clocks $clock_tree_port] period] / 2.0}]
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_tap_register_* $name]} {
    set pins [unit_sinks [[$inst findITerm X] getNet]]
    if {[llength $pins] > 0} {
      dict set units $name [list $name/A $pins register 0.0]
    }
    continue
  }
  set output [clock_cell_output $inst]
  if {$output eq "" || [[$inst findITerm $output] getNet] eq "NULL" || [string match clock_* $name]} {
    continue
  }
  set input [expr {$output eq "GCLK" ? "CLK" : "A"}]
  set input_net [[$inst findITerm $input] getNet]
  if {$input_net eq "NULL" || [$input_net getSigType] ne "CLOCK"} {
    continue
  }
  set pins [unit_sinks [[$inst findITerm $output] getNet]]
  if {[llength $pins] == 0} {
    continue
  }
  set kind [expr {[string match *A_CLK [lindex $pins 0]] ? "sram" : "register"}]
  set offset [expr {$output eq "Y" ? $half_period : 0.0}]
  dict set units $name [list $name/$input $pins $kind $offset]
}

# BUFFERS IN FRONT OF EARLY UNITS
# The target is the latest unit as the tile trees left it. An early unit gets as many buffers
# as its distance from the target needs, and the next rounds correct the count.
set added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name unit} $units {
    lassign $unit input pins kind offset
    dict set means $name [mean_arrival $pins $offset]
  }
  if {$round == 0} {
    set latest 0.0
    dict for {name unit} $units {
      if {[lindex $unit 2] eq "register" && [dict get $means $name] > $latest} {
        set latest [dict get $means $name]
        set latest_unit $name
      }
    }
  }
  set inserted 0
  dict for {name unit} $units {
    lassign $unit input pins kind offset
    set target [expr {$kind eq "sram" ? $latest - $sram_clock_lead : $latest}]
    set deficit [expr {$target - [dict get $means $name]}]
    if {$deficit < $clock_balance_step} {
      continue
    }
    set box [[$block findITerm $input] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    for {set count 0} {$count < max(1, int($deficit / $clock_balance_delay))} {incr count} {
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $input] \
        -buffer_name clock_balance -net_name clock_balance_net \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      incr inserted
    }
  }
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  set last [tcl::mathfunc::max {*}[dict values $means]]
  puts [format "clock balance: round %d, units from %.3f to %.3f ns, target %.3f ns (%s), %d buffers" \
    $round $earliest $last $latest $latest_unit $inserted]
  incr added $inserted
  if {$inserted == 0} {
    break
  }
}
puts "clock balance: [dict size $units] units, $added buffers"

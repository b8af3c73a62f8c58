# CLOCK BALANCE
# Sourced by the clock tree stage after the tree builder has made the trees below the rib ends.
# Each rib end, each SRAM clock gate and each clock inverter of the design is a unit, with the mean
# clock arrival of the registers and macros that it reaches. The SRAM clock gates are brought to
# lead the register mean by the SRAM lead. The clock inverters feed the falling-edge registers,
# most of them the SRAM write registers, whose half-cycle paths from the crossbar and the host
# registers missed setup by up to 0.10 ns at the end of the flow (R14 trials), while the registers
# behind them came 0.3 to 0.4 ns before the register mean, the early end of the spread (R13
# pending). They are brought to the register mean; the paths from them to the SRAMs had 2.8 ns
# and more to spare.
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
      error "clock balance: no clock arrival at $pin ($arrival)"
    }
    set total [expr {$total + $arrival - ($inversions % 2) * $half_period}]
  }
  return [expr {$total / [llength $pins]}]
}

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

# UNITS
set block [ord::get_db_block]
set half_period [expr {[get_property [get_clocks $clock_tree_port] period] / 2.0}]
set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_rib_\d+_\d+_\d+$} $name]} {
    dict set units $name [list $name/A [unit_sinks [[$inst findITerm Y] getNet]] register]
  } elseif {[clock_inverter $inst]} {
    dict set units $name [list $name/A [unit_sinks [[$inst findITerm Y] getNet] 1] falling]
  } elseif {[string match clock_tap_sram_* $name]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set gate [[$iterm getInst] getName]
        dict set units $gate [list $gate/CLK [unit_sinks [[[$iterm getInst] findITerm GCLK] getNet]] sram]
      }
    }
  }
}

# BUFFERS IN FRONT OF EARLY UNITS
# The target is the mean of every register behind the rib ends as the builder left them, less the
# SRAM lead. An early SRAM gate gets as many buffers as its distance from the target needs, and the
# next rounds correct the count. The rib ends are measured but get no buffers, since the builder
# balanced them and a buffer there only adds insertion delay.
set added 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {name unit} $units {
    dict set means $name [mean_arrival [lindex $unit 1]]
  }
  if {$round == 0} {
    set total 0.0
    set count 0
    dict for {name unit} $units {
      if {[lindex $unit 2] eq "register"} {
        set pins [llength [lindex $unit 1]]
        set total [expr {$total + $pins * [dict get $means $name]}]
        incr count $pins
      }
    }
    set register_mean [expr {$total / $count}]
  }
  set inserted 0
  set sram_means {}
  set falling_means {}
  dict for {name unit} $units {
    lassign $unit input pins kind
    if {$kind eq "register"} {
      continue
    }
    if {$kind eq "sram"} {
      lappend sram_means [dict get $means $name]
      set deficit [expr {$register_mean - $clock_sram_lead_aim - [dict get $means $name]}]
    } else {
      lappend falling_means [dict get $means $name]
      set deficit [expr {$register_mean - [dict get $means $name]}]
    }
    if {$deficit < $clock_balance_step} {
      continue
    }
    set box [[$block findITerm $input] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    for {set count 0} {$count < max(1, round($deficit / $clock_balance_delay))} {incr count} {
      insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $input] \
        -buffer_name clock_balance -net_name clock_balance_net \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      incr inserted
    }
  }
  if {[llength $sram_means] == 0 || [llength $falling_means] == 0} {
    error "clock balance: [llength $sram_means] SRAM gates and [llength $falling_means] falling-edge units found"
  }
  puts [format "clock balance: round %d, SRAM gates from %.3f to %.3f ns, %d falling-edge units from %.3f to %.3f ns,\
    register mean %.3f ns, %d buffers" $round [tcl::mathfunc::min {*}$sram_means] [tcl::mathfunc::max {*}$sram_means] \
    [llength $falling_means] [tcl::mathfunc::min {*}$falling_means] [tcl::mathfunc::max {*}$falling_means] \
    $register_mean $inserted]
  incr added $inserted
  if {$inserted == 0} {
    break
  }
}
set rib_means {}
dict for {name unit} $units {
  if {[lindex $unit 2] eq "register"} {
    lappend rib_means [dict get $means $name]
  }
}
puts [format "clock balance: rib ends from %.3f to %.3f ns, %d SRAM gates, %d buffers" \
  [tcl::mathfunc::min {*}$rib_means] [tcl::mathfunc::max {*}$rib_means] [llength $sram_means] $added]

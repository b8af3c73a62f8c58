source [file join [file dirname [info script]] load.tcl]
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# CORNER
# The session holds one corner, whose Liberty comes in SLOW_LIBS. The table names the loaded
# libraries, so that a session with another corner's cells is caught by the report.
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
if {$corner ni {slow typ fast}} {
  error "measure_clock: unknown corner '$corner'"
}
set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_name $library]
}

# PARASITICS
# The SPEF is read after the constraints, since a load set later is timed wrongly until the
# SPEF is read again. With CLOCK_PARASITICS=global_route the wires are estimated from the
# global routes stored in the database instead, for a tree judged before detailed routing.
proc unannotated_drivers {} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "measure_clock: unreadable annotation report"
  }
  set pins {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
      lappend pins $name
    }
  }
  list $count $pins
}

set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "spef"}]
lassign [unannotated_drivers] before
if {$parasitics eq "global_route"} {
  set spef global_route
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "measure_clock: $::env(FINAL_DB) holds no global routes"
  }
  source $::env(LAYER_RC)
  set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
  estimate_parasitics -global_routing
} elseif {$parasitics eq "spef"} {
  set spef $::env(LAYOUT_DIR)/final_$corner.spef
  if {![file exists $spef]} {
    error "measure_clock: no parasitics at $spef"
  }
  read_spef $spef
} else {
  error "measure_clock: unknown parasitics '$parasitics'"
}
lassign [unannotated_drivers] after pins

# Every driver in the clock network must carry parasitics from the file. The report lists
# unannotated and partly annotated drivers alike.
set clock_drivers 0
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "measure_clock: driver $name of the annotation report is not in the design"
  }
  if {[llength [get_property $pin clocks]] > 0} {
    incr clock_drivers
    puts "measure_clock: clock driver $name has no parasitics"
  }
}

# SINKS
# A sink is a register or macro clock pin, and the clock gates' clock pins are listed beside
# them for reading. A pin's arrival is the late one, with the constraints' derates, of the
# transition that the triggering source edge gives at the pin, counted from that edge. Both
# clocks are created without a waveform, so they fall at half period.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}

set sink_file [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : "$::env(LAYOUT_DIR)/clock_sinks.txt"}]
set table [open $sink_file.new w]
puts $table "corner $corner libraries [join $libraries]"
puts $table "parasitics $spef unannotated_before $before unannotated_after $after clock_drivers_unannotated $clock_drivers"
foreach clock {core_clk fabric_clk} {
  set period [get_property [get_clocks $clock] period]
  puts $table "clock $clock period $period"
  set seen {}
  foreach edge {rise fall} symbol {{\^} v} time [list 0.0 [expr {$period / 2.0}]] {
    foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        error "measure_clock: $name is triggered by both edges of $clock"
      }
      dict set seen $name 1
      set instance [string range $name 0 [string last / $name]-1]
      set kind [expr {[dict exists $macros $instance] ? "sram" : "register"}]

      sta::with_output_to_variable text { report_arrival -digits 4 $pin }
      set pattern [format {\(%s %s\) r (\S+):(\S+) f (\S+):(\S+)} $clock $symbol]
      if {![regexp -line $pattern $text -> rise_min rise_max fall_min fall_max]} {
        error "measure_clock: no arrival of $clock $symbol at $name"
      }
      set arrivals [lsearch -all -inline -not -exact [list $rise_max $fall_max] ---]
      if {[llength $arrivals] != 1} {
        error "measure_clock: $name has [llength $arrivals] transitions from $clock $symbol"
      }
      set arrival [expr {[lindex $arrivals 0] - $time}]
      puts $table [format "sink %s %s %s %.4f %s" $clock $kind $edge $arrival $name]
    }
  }
  # Clock gates, by the clock pin of each integrated gate, with the arrival of the source edge
  # that makes it rise
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] eq "NULL"} {
      continue
    }
    set name "[string map {\\ {}} [$inst getName]]/CLK"
    set pin [get_pins $name]
    if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} {
      continue
    }
    if {[dict exists $seen $name]} {
      error "measure_clock: $name is listed twice"
    }
    dict set seen $name 1
    sta::with_output_to_variable text { report_arrival -digits 4 $pin }
    set found {}
    foreach symbol {{\^} v} edge {rise fall} time [list 0.0 [expr {$period / 2.0}]] {
      if {[regexp -line [format {\(%s %s\) r (\S+):(\S+) f} $clock $symbol] $text -> rise_min rise_max] \
          && $rise_max ne "---"} {
        lappend found [list $edge [expr {$rise_max - $time}]]
      }
    }
    if {[llength $found] != 1} {
      error "measure_clock: $name has [llength $found] source edges that make it rise"
    }
    lassign [lindex $found 0] edge arrival
    puts $table [format "sink %s gate %s %.4f %s" $clock $edge $arrival $name]
  }
  puts "measure_clock: $clock has [dict size $seen] sinks"
}

# CLOCK SLEW
# The worst transition on any pin of each clock's network, found from the clocks that reach
# the driver of every net.
set slews [dict create]
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [string map {\\ {}} [$iterm getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [get_ports [$bterm getName]]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set clocks [get_property $driver clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set pins [list $driver]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [get_pins [string map {\\ {}} [$iterm getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend pins [get_ports [$bterm getName]]
    }
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "measure_clock: no slew at [get_full_name $pin]"
    }
    foreach clock $clocks {
      set name [get_name $clock]
      if {![dict exists $slews $name] || $slew > [lindex [dict get $slews $name] 0]} {
        dict set slews $name [list $slew [get_full_name $pin]]
      }
    }
  }
}
foreach clock {core_clk fabric_clk} {
  if {![dict exists $slews $clock]} {
    error "measure_clock: no clock network pin of $clock"
  }
  lassign [dict get $slews $clock] slew pin
  puts $table [format "slew %s %.4f %s" $clock $slew $pin]
  puts [format "measure_clock: %s slew max %.4f ns at %s" $clock $slew $pin]
}

close $table
file rename -force $sink_file.new $sink_file


source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_units.tcl]
read_db $::env(LAYOUT_DIR)/6_1_route.odb
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $signal_layers
set_thread_count $route_threads

# LATE UNITS ON THE ROUTED TREE
# The tree is balanced on its own global routes, and the global route of the whole design can
# send some of its nets round the crowded ground beside the banks: in the first layout of this
# stage's commit the falling-edge write registers of banks 0 and 1 came 0.25 ns later against
# the register mean once routed, and the spread over the clocked sinks rose to 0.74 ns. Here the
# routed tree is timed on extracted wires at sign-off's maximum RC, and delay cells that the
# balance put in front of late units are taken out, nearest first, until every register is at
# most clock_trim_spread after the earliest SRAM clock pin. No register may come earlier than
# clock_trim_floor after that pin, and no cell that feeds an SRAM clock pin is taken out, so
# that the SRAM lead stays as the balance left it.
define_process_corner -ext_model_index 0 nominal
proc time_routed_tree {} {
  extract_parasitics -ext_model_file $::env(RC_RULES) {*}$::env(EXTRACT_ARGS)
  set typical $::env(LAYOUT_DIR)/6_1_clock_typ.spef
  write_spef $typical
  scale_capacitance $typical $::env(LAYOUT_DIR)/6_1_clock_slow.spef $::close_slow_scale
  read_spef $::env(LAYOUT_DIR)/6_1_clock_slow.spef
}

set block [ord::get_db_block]
set half_period [expr {[get_property [get_clocks $clock_tree_port] period] / 2.0}]

time_routed_tree
lassign [sink_arrivals] arrivals srams
set sram_earliest [spread_summary "clock trim: routed" $arrivals $srams]
set aim [expr {$sram_earliest + $clock_trim_spread}]
set floor [expr {$sram_earliest + $clock_trim_floor}]

# The delay cells on the way from a clock pin up to the port, nearest first
proc delay_cells_above {name} {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set cells {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match clock_balance* [$inst getName]]} {
      lappend cells [$inst getName]
    }
    set input [expr {[[$driver getMTerm] getName] eq "GCLK" ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $cells
}

# Sinks behind a delay cell, and the cell's own delay
proc delay_cell_reach {name} {
  global block
  set inst [$block findInst $name]
  set pins {}
  foreach entry [unit_sinks [[$inst findITerm X] getNet]] {
    lappend pins [string map {\\ {}} [lindex $entry 0]]
  }
  set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  list $pins $delay
}

set late {}
dict for {name arrival} $arrivals {
  if {$arrival > $aim && ![dict exists $srams $name]} {
    lappend late [list $name $arrival]
  }
}
set late [lsort -real -decreasing -index 1 $late]
puts [format "clock trim: %d registers after %.3f ns, the earliest SRAM pin and %.2f ns" [llength $late] $aim $clock_trim_spread]

set removed [dict create]
set unmended 0
foreach entry $late {
  set name [lindex $entry 0]
  foreach cell [delay_cells_above $name] {
    if {[dict get $arrivals $name] <= $aim} {
      break
    }
    if {[dict exists $removed $cell]} {
      continue
    }
    lassign [delay_cell_reach $cell] pins delay
    set allowed 1
    foreach pin $pins {
      if {![dict exists $arrivals $pin] || [dict exists $srams $pin] || [dict get $arrivals $pin] - $delay < $floor} {
        set allowed 0
        break
      }
    }
    if {!$allowed} {
      continue
    }
    dict set removed $cell $delay
    foreach pin $pins {
      dict set arrivals $pin [expr {[dict get $arrivals $pin] - $delay}]
    }
  }
  if {[dict get $arrivals $name] > $aim} {
    incr unmended
  }
}
puts "clock trim: [dict size $removed] delay cells to take out, $unmended late registers left"

# TAKING THE CELLS OUT
# Each delay cell's loads move to its input net, and the cell and its output net go. The input
# net's wires go too, so that the incremental routes lay it again with its new loads.
if {[dict size $removed] > 0} {
  remove_fillers
  global_route -start_incremental
  dict for {cell delay} $removed {
    set inst [$block findInst $cell]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm X] getNet]
    set held [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $output_net setDoNotTouch 0
    $inst setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst} {
        set load_held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $load setDoNotTouch $load_held
      }
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
    $input_net setDoNotTouch $held
    puts [format "clock trim: %s out, %.3f ns" $cell $delay]
  }
  global_route -end_incremental
  filler_placement $filler_cells
  global_connect
  detailed_route -output_drc $::env(LAYOUT_DIR)/6_1_clock_drc.rpt {*}$::env(ROUTE_ARGS)
  repair_routed_antennas $::env(LAYOUT_DIR)/6_1_clock_drc.rpt {*}$::env(ROUTE_ARGS)

  time_routed_tree
  lassign [sink_arrivals] arrivals srams
  spread_summary "clock trim: after the trim" $arrivals $srams
}

write_stage 6_1_clock

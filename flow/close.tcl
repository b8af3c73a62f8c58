source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_units.tcl]
read_db $::env(LAYOUT_DIR)/6_1_eco.odb
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $signal_layers
set_thread_count $route_threads

# LAST VIOLATIONS ON SIGN-OFF'S WIRES
# The ECO stage's repair prices wires at the nominal extraction, with a margin for sign-off's
# maximum RC, and stops when a round gains too little. In the first layout of this stage's
# commit it ended at +0.009 ns by its own pricing, and sign-off read -0.053 ns on a half-cycle
# path from the register port's address into the schedule table, and a slew of 2.57 ns on a
# detoured net of 990 um. Here the whole routed design is extracted, scaled to sign-off's
# maximum and minimum RC, and repaired once more for limits, setup and hold, and the touched
# nets are routed again.
define_process_corner -ext_model_index 0 nominal
proc time_routed {label} {
  extract_parasitics -ext_model_file $::env(RC_RULES) {*}$::env(EXTRACT_ARGS)
  set typical $::env(LAYOUT_DIR)/6_1_close_typ.spef
  write_spef $typical
  scale_capacitance $typical $::env(LAYOUT_DIR)/6_1_close_slow.spef $::close_slow_scale
  scale_capacitance $typical $::env(LAYOUT_DIR)/6_1_close_fast.spef $::close_fast_scale
  read_spef -corner slow $::env(LAYOUT_DIR)/6_1_close_slow.spef
  read_spef -corner fast $::env(LAYOUT_DIR)/6_1_close_fast.spef
  puts [format "close: %s, setup slack %.3f ns, hold slack %.3f ns, %d slew and %d capacitance violations" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
time_routed "routed"

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# LATER CLOCK FOR FALLING-EDGE CAPTURES
# A falling-edge register that misses setup captures a half-cycle path, and what it launches
# goes to an SRAM pin at the next rising edge with time to spare. Its clock inverter gets delay
# cells, as the balance gives them, while the paths from its registers keep their slack, and its
# latest register stays within the clock trim's spread of the earliest SRAM clock pin. The
# repair below cannot shorten such a path where it crosses the die from the register port.
set block [ord::get_db_block]
set half_period [expr {[get_property [get_clocks $clock_tree_port] period] / 2.0}]
lassign [sink_arrivals] arrivals srams
set sram_earliest [spread_summary "close: routed clock" $arrivals $srams]
set aim [expr {$sram_earliest + $clock_trim_spread}]
set units [dict create]
foreach pin [all_registers -clock_pins -fall_clock $clock_tree_port] {
  set name [get_full_name $pin]
  if {[dict exists $srams $name]} {
    continue
  }
  set register [string range $name 0 [string last / $name]-1]
  set data [get_pins -quiet $register/D]
  if {$data eq ""} {
    continue
  }
  set slack [get_property $data slack_max]
  if {$slack >= $close_setup_margin} {
    continue
  }
  # The first inverter above a falling-edge register is its clock inverter.
  set driver [sta::sta_to_db_pin $pin]
  while {1} {
    set inst ""
    if {[$driver getNet] ne "NULL"} {
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
    if {$inst eq "" || [string match *_inv_* [[$inst getMaster] getName]]} {
      break
    }
    set driver [$inst findITerm [expr {[clock_cell_output $inst] eq "GCLK" ? "CLK" : "A"}]]
  }
  if {$inst eq ""} {
    continue
  }
  set unit [$inst getName]
  if {![dict exists $units $unit] || $slack < [dict get $units $unit]} {
    dict set units $unit $slack
  }
}
set delayed 0
dict for {unit slack} $units {
  set inst [$block findInst $unit]
  set launch_slack 1e9
  set latest -1e9
  foreach entry [unit_sinks [[$inst findITerm Y] getNet] 1] {
    set pin [string map {\\ {}} [lindex $entry 0]]
    set register [string range $pin 0 [string last / $pin]-1]
    foreach output [get_pins -quiet $register/Q*] {
      set launch_slack [expr {min($launch_slack, [get_property $output slack_max])}]
    }
    if {[dict exists $arrivals $pin]} {
      set latest [expr {max($latest, [dict get $arrivals $pin])}]
    }
  }
  set count [expr {int(ceil(($close_setup_margin - $slack) / $clock_balance_delay))}]
  while {$count > 0 && ($latest + $count * $clock_balance_delay > $aim
                        || $launch_slack - $count * $clock_balance_delay < $close_setup_margin)} {
    incr count -1
  }
  puts [format "close: clock inverter %s, capture slack %.3f ns, launch slack %.3f ns, latest register %.3f ns, %d delay cells" \
    $unit $slack $launch_slack $latest $count]
  if {$count == 0} {
    continue
  }
  set box [[$inst findITerm A] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set input_net [[$inst findITerm A] getNet]
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  unset_dont_touch [get_cells $unit]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $unit/A] \
      -buffer_name clock_balance -net_name clock_balance_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr delayed
  }
  set_dont_touch [get_cells $unit]
  $input_net setDoNotTouch $held
}
clear_delay_rules clock_balance_net*
set_dont_touch [get_cells clock_balance*]
puts "close: $delayed delay cells in front of clock inverters"

# LIMITS, SETUP AND HOLD
repair_design -slew_margin $close_limit_margin -cap_margin $close_limit_margin
repair_timing -setup -setup_margin $close_setup_margin
# Hold is repaired only where it misses the margin, since the repair otherwise pads paths that
# meet it and the detours of the new buffers cost setup (0.22 ns in the first trial of this stage).
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin
}
# Only new and resized cells are legalized, and without the placement's padding: a legalization
# of the whole design moved cells round the new ones and cost 0.3 ns on the write-data paths of
# the banks, and with the padding a resized cell of a crossbar read path went 63 um away (trials
# of this stage).
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
filler_placement $filler_cells
global_connect
detailed_route -output_drc $::env(LAYOUT_DIR)/6_1_close_drc.rpt {*}$::env(ROUTE_ARGS)
repair_routed_antennas $::env(LAYOUT_DIR)/6_1_close_drc.rpt {*}$::env(ROUTE_ARGS)

# NEW CELLS
# Hold repair names its buffers hold*, and the rest of the new cells go to a list of their own,
# as in the ECO stage.
set added {}
set repaired {}
foreach name [dict keys [cell_names]] {
  if {![dict exists $before $name]} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[string match *_fill_* $master] || [string match *_decap_* $master] || $master eq $antenna_diode} {
      continue
    }
    if {[string match hold* $name]} {
      lappend added $name
    } else {
      lappend repaired $name
    }
  }
}
set list [open $::env(LAYOUT_DIR)/6_1_close_hold_buffers.txt w]
puts $list [join [lsort $added] \n]
close $list
set list [open $::env(LAYOUT_DIR)/6_1_close_repair_cells.txt w]
puts $list [join [lsort $repaired] \n]
close $list
puts "close: [llength $repaired] cells added by limit and setup repair, [llength $added] by hold repair"
time_routed "after the repair"
check_placement -verbose
check_antennas

write_stage 6_1_close

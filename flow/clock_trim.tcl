# CLOCK TRIM
# Sourced by the global route stage on its first global routes. The tree stage balanced the tree on
# global routes of its own, which the repairs and the hold buffers since then have moved, so the
# early end of the tree is trimmed here. Every leaf cell whose earliest register lies more than the
# trim window before the latest register of the whole clock gets delay cells in front of its clock
# input, rounded up, and each SRAM clock gate gets the count that brings its lead on the register
# mean nearest to the aim. Late sinks are left as they are, so the insertion delay does not grow.
source [file join [file dirname [info script]] clock_units.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_period [expr {[get_property [get_clocks $clock_tree_port] period] / 2.0}]

# Leaf cells, and the SRAM clock gates with their SRAMs
set trim_names {}
set sram_units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match clock_leaf_* $name] || [regexp {_leaf_\d+$} $name] && [$master findMTerm A] ne "NULL" \
      || [regexp {_leaf_\d+$} $name] && [$master findMTerm GCLK] ne "NULL"} {
    lappend trim_names $name
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set sinks [unit_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 1 && [[[$block findInst [lindex [split [lindex $sinks 0 0] /] 0]] getMaster] isBlock]} {
      dict set sram_units $name [list $name/CLK $sinks]
    }
  }
}
if {[llength $trim_names] == 0 || [dict size $sram_units] != 12} {
  error "clock trim: [llength $trim_names] leaf cells and [dict size $sram_units] SRAM clock gates found"
}

proc trim_delay {pin count} {
  global block dbu clock_balance_buffer
  set iterm [$block findITerm $pin]
  set box [$iterm getBBox]
  set cell [get_cells [[$iterm getInst] getName]]
  set held [[$iterm getInst] isDoNotTouch]
  if {$held} {
    unset_dont_touch $cell
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $clock_balance_buffer -load_pins [get_pins $pin] \
      -buffer_name clock_trim -net_name clock_trim_net \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
  if {$held} {
    set_dont_touch $cell
  }
}

# One round on the parasitics at hand
proc clock_trim_round {round} {
  global trim_names sram_units clock_trim_window clock_trim_delay clock_trim_sram_lead
  set inserted 0
  set units [leaf_units_of $trim_names]
  set latest 0.0
  set total 0.0
  set count 0
  set earliest {}
  dict for {name unit} $units {
    set values [arrivals [lindex $unit 1]]
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$values])}]
    foreach value $values {
      set total [expr {$total + $value}]
    }
    incr count [llength $values]
    dict set earliest $name [tcl::mathfunc::min {*}$values]
  }
  set register_mean [expr {$total / $count}]
  set floor [expr {$latest - $clock_trim_window}]
  set early 0
  dict for {name unit} $units {
    set deficit [expr {$floor - [dict get $earliest $name]}]
    if {$deficit <= 0.0} {
      continue
    }
    incr early
    set cells [expr {int(ceil($deficit / $clock_trim_delay))}]
    trim_delay [lindex $unit 0] $cells
    incr inserted $cells
  }
  # Each SRAM gets the count of delay cells that brings its lead nearest to the aim, so that the
  # SRAMs lie within half a cell of each other as well as of the lead.
  set before_leads {}
  dict for {name unit} $sram_units {
    lassign $unit input pins
    set lead [expr {$register_mean - [mean_arrival $pins]}]
    lappend before_leads [format %.3f $lead]
    set cells [expr {int(round(($lead - $clock_trim_sram_lead) / $clock_trim_delay))}]
    if {$cells > 0} {
      trim_delay $input $cells
      incr inserted $cells
    }
  }
  set before_leads [lsort -real $before_leads]
  clear_delay_rules clock_trim_net*
  puts [format "clock trim: round %d, registers to %.3f ns, mean %.3f ns, %d leaf cells before %.3f ns, SRAM leads %s,\
    %d delay cells" $round $latest $register_mean $early $floor [join $before_leads " "] $inserted]
  return $inserted
}

# ROUNDS
# The delay cells are legalized in each round, ahead of the stage's repairs. Left to the stage's
# own legalization after the repairs, they pushed cells of the data paths up to 144 um away,
# and routed setup fell to -1.08 ns on the crossbar read paths that the repairs had judged on
# the places before (R17).
set trimmed 0
for {set round 0} {$round < $clock_trim_rounds} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  set inserted [clock_trim_round $round]
  detailed_placement
  global_route -end_incremental
  incr trimmed $inserted
  if {$inserted == 0} {
    break
  }
}
puts "clock trim: $trimmed delay cells"

# SCAN CHAINS
# Sourced by the placement stage after global placement, so the chains follow the cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port and number of inversions behind a clock pin, through buffers, inverters and gates.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inversions % 2}]]
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    set cell [$master getName]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set next CLK
    } elseif {[string match *_inv_* $cell]} {
      set next A
      incr inversions
    } elseif {[string match *_buf_* $cell]} {
      set next A
    } else {
      break
    }
    set net [[[$driver getInst] findITerm $next] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  error "scan stitch: no clock port found behind [$net getName]"
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Snake through bands of 50 um, north to south, or south to north when reversed.
proc snake {flops reversed} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / (50 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    if {!$reversed} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# FLIP-FLOPS BY CLOCK
set fabric_flops {}
set core_flops {}
set falling {}
set sources [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $sources $key]} {
    dict set sources $key [clock_source $clock_net]
  }
  lassign [dict get $sources $key] port inverted
  switch $port {
    fabric_clk { lappend fabric_flops $inst }
    core_clk {
      lappend core_flops $inst
      if {$inverted} {
        dict set falling $inst 1
      }
    }
    default { error "scan stitch: [$inst getName] is clocked from $port" }
  }
}

# BALANCED CHAINS
# The core flip-flops are cut into strips from west to east. The last chain starts with the
# fabric flip-flops, so its strip is shorter by their number.
set total [expr {[llength $fabric_flops] + [llength $core_flops]}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
}
set last_chain [expr {$scan_chains - 1}]
if {[lindex $lengths $last_chain] <= [llength $fabric_flops]} {
  error "scan stitch: [llength $fabric_flops] fabric flip-flops do not fit one chain"
}

set by_x [lmap item [lsort -integer -index 0 [lmap flop $core_flops {
  list [lindex [$flop getLocation] 0] $flop
}]] {lindex $item 1}]

# The last strip is cut from the rising-edge flip-flops alone, and the falling-edge ones beside it
# go to the strip before. The lockup latch passes the fabric bit while fabric_clk is low, so a
# rising-edge flip-flop after it has half a period of setup and of hold, where a falling-edge one
# would capture on the edge that opens the latch.
set last_count [expr {[lindex $lengths $last_chain] - [llength $fabric_flops]}]
set rising_by_x [lmap flop $by_x {
  if {[dict exists $falling $flop]} continue
  set flop
}]
if {[llength $rising_by_x] < $last_count} {
  error "scan stitch: [llength $rising_by_x] rising-edge core flip-flops do not fill chain $last_chain"
}
set last_strip [lrange $rising_by_x end-[expr {$last_count - 1}] end]
set in_last_strip [dict create]
foreach flop $last_strip {
  dict set in_last_strip $flop 1
}
set by_x [lmap flop $by_x {
  if {[dict exists $in_last_strip $flop]} continue
  set flop
}]

set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $last_chain} {
    set strip $last_strip
  } else {
    set count [lindex $lengths $chain]
    set strip [lrange $by_x $start [expr {$start + $count - 1}]]
    incr start $count
  }
  set first {}
  set second {}
  foreach flop $strip {
    if {[dict exists $falling $flop]} {
      lappend first $flop
    } else {
      lappend second $flop
    }
  }
  lappend chains [concat [snake $first 0] [snake $second 1]]
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer.
set ends_moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set end [expr {[llength $flops] - 1}]
  while {[regexp -- $sync_first_stage [[lindex $flops $end] getName]]} {
    incr end -1
  }
  if {$end < [llength $flops] - 1} {
    set tail [lrange $flops $end+1 end]
    set flops [concat [lrange $flops 0 $end-1] $tail [list [lindex $flops $end]]]
    lset chains $chain $flops
    incr ends_moved
  }
}

# STITCHING
# scan_out[i] is scan_in[i] ANDed with scan_en in the netlist: the gate's scan_in input
# moves to the chain's last Q, and scan_in[i] feeds the chain's first SCD.
set chain_wire 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set gate [output_iterm $out_net]
  if {$gate eq "NULL"} {
    error "scan stitch: scan_out\[$chain\] has no driving gate"
  }
  set gate_input NULL
  foreach iterm [[$gate getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $in_net} {
      set gate_input $iterm
    }
  }
  if {$gate_input eq "NULL"} {
    error "scan stitch: the gate on scan_out\[$chain\] does not read scan_in\[$chain\]"
  }

  set elements [lindex $chains $chain]
  if {$chain == $last_chain} {
    set fabric [snake $fabric_flops 0]
    set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup] scan_lockup_$chain]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_${chain}_tie]
    set tie_net [odb::dbNet_create $block scan_lockup_${chain}_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    set last_fabric [lindex $fabric end]
    [$lockup findITerm GATE_N] connect [[$last_fabric findITerm CLK] getNet]
    lassign [$last_fabric getLocation] x y
    foreach cell [list $lockup $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    set elements [concat $fabric [list $lockup] $elements]
  }

  [[lindex $elements 0] findITerm SCD] connect $in_net
  for {set index 1} {$index < [llength $elements]} {incr index} {
    set previous [lindex $elements $index-1]
    set current [lindex $elements $index]
    set pin [expr {[$current getMaster] eq $scan_master ? "SCD" : "D"}]
    [$current findITerm $pin] connect [q_net $previous]
    lassign [$previous getLocation] x0 y0
    lassign [$current getLocation] x1 y1
    set chain_wire [expr {$chain_wire + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  }
  $gate_input disconnect
  $gate_input connect [q_net [lindex $elements end]]

  set count [expr {[llength $elements] - ($chain == $last_chain ? 1 : 0)}]
  set falling_count 0
  foreach flop [lindex $chains $chain] {
    incr falling_count [dict exists $falling $flop]
  }
  puts [format "scan stitch: chain %d, %d flip-flops, %d falling-edge, ends on %s" \
    $chain $count $falling_count [[lindex $elements end] getName]]
}
puts [format "scan stitch: %d flip-flops, %d of them on fabric_clk, %d ends moved, %.0f um between neighbours" \
  $total [llength $fabric_flops] $ends_moved $chain_wire]

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/4_place.odb
read_sdc $::env(SDC)
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {pin} {
  set name [get_full_name $pin]
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    set box [$port getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [[ord::get_db_block] findInst [string range $name 0 [string last / $name]-1]]]
}

# SLACK
puts [format "wns %.3f ns" [sta::worst_slack -max]]
puts [format "tns %.3f ns" [sta::total_negative_slack -max]]

# PATHS BY CLASS
# Each class is searched on its own, since the worst path into an endpoint often hides the
# others (a lane operand register's worst path starts at a select, not at a bank).
set macros [get_cells -regexp {.*\.u_macro}]
set capture [get_cells -regexp [string trimleft $crossbar_start ^].*]
set operands [get_cells -regexp [string trimleft $lane_operand ^].*]
set fma [get_cells -regexp [string trimleft $fma_instances ^].*]
set searches [dict create \
  sram_read [list -from $macros] \
  crossbar [list -from $capture -to $operands] \
  fma [list -from $fma -to $fma] \
  inputs [list -from [all_inputs]] \
  outputs [list -to [all_outputs]] \
  all {}]
dict for {class search} $searches {
  set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$search]
  set failing 0
  set negative 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
      set negative [expr {$negative + $slack}]
    }
  }
  if {[llength $paths] == 0} {
    puts "class $class: no paths"
    continue
  }
  set path [lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0]
  puts [format "class %s: worst %.3f ns, %d of %d endpoints failing, %.1f ns total, from %s to %s" $class \
    [get_property $path slack] $failing [llength $paths] $negative \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts "report: worst $class path"
  report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3
}

# CROSSBAR ROUTES
# Wire length along each bank-to-lane path, by the places of its pins.
set crossbar_routes {}
foreach path [find_timing_paths -path_delay max -from $capture -to $operands -group_path_count 100000 \
                -endpoint_path_count 9 -unique_paths_to_endpoint] {
  set length 0.0
  set previous ""
  foreach point [get_property $path points] {
    set place [pin_place [get_property $point pin]]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $place 0] - [lindex $previous 0])
                                 + abs([lindex $place 1] - [lindex $previous 1])}]
    }
    set previous $place
  }
  lappend crossbar_routes [list [expr {$length / $dbu}] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set crossbar_routes [lsort -real -decreasing -index 0 $crossbar_routes]
foreach route [lrange $crossbar_routes 0 4] {
  lassign $route length start end slack
  puts [format "crossbar: %.0f um from %s to %s, slack %.3f ns" $length $start $end $slack]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells [concat [centre $inst] $area]
  }
}
puts [format "region core: %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Share of an area that placed cells cover, by cell centres.
proc fill {boxes cells} {
  set covered 0.0
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach cell $cells {
    lassign $cell x y area
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set covered [expr {$covered + $area}]
        break
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {100 * $covered * $dbu * $dbu / $total}] [expr {$total / $dbu / $dbu}]
}

foreach region [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getRegions]] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  lassign [fill $boxes $cells] percent area
  puts [format "region %s: %.1f %% of %.0f um2" [$region getName] $percent $area]
}

# Pin channels between the facing pin edges of each bank pair, inside the pin-edge halos.
set banks {}
foreach inst [$block getInsts] {
  if {[regexp -- $bank_instances [string map {\\ {}} [$inst getName]] -> index]} {
    dict set banks $index $inst
  }
}
set halo [expr {round($halo_pin_edge * $dbu)}]
set channels {}
foreach {upper lower name} {0 1 west_upper 2 3 west_lower 4 5 east_upper 6 7 east_lower} {
  set top [[dict get $banks $upper] getBBox]
  set bottom [[dict get $banks $lower] getBBox]
  set box [list [$top xMin] [expr {[$bottom yMax] + $halo}] [$top xMax] [expr {[$top yMin] - $halo}]]
  lassign [fill [list $box] $cells] percent area
  puts [format "channel %s: %.1f %% of %.0f um2" $name $percent $area]
  lappend channels $box
}

# COLUMN CROSSINGS
# Over a bank only TopMetal1 runs north-south, so every signal net with pins both north and
# south of a bank within its x range must cross it there or go round the column.
set pin_places {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $places] > 1} {
    lappend pin_places $places
  }
}
foreach index [lsort -integer [dict keys $banks]] {
  set box [[dict get $banks $index] getBBox]
  set crossing 0
  foreach places $pin_places {
    set north 0
    set south 0
    foreach place $places {
      lassign $place x y
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {$y > [$box yMax]} {
        set north 1
      } elseif {$y < [$box yMin]} {
        set south 1
      }
    }
    incr crossing [expr {$north && $south}]
  }
  puts "crossing bank $index: $crossing signal nets with pins north and south of it"
}

# SRAM OUTPUTS TO CAPTURE FLIP-FLOPS
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set longest 0.0
  set sum 0.0
  set count 0
  set far 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      lassign [centre [$load getInst]] x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
      set longest [expr {max($longest, $distance)}]
      set sum [expr {$sum + $distance}]
      incr count
      if {$distance > 20.0} {
        incr far
      }
    }
  }
  if {$count > 0} {
    puts [format "dout %s: %d loads, mean %.1f um, longest %.1f um, %d beyond 20 um" \
      [string map {\\ {}} [$inst getName]] $count [expr {$sum / $count}] $longest $far]
  }
}

# GLOBAL ROUTING AT THE CHANNEL MOUTHS
# Soft blockages over the mouths are the remedy if the overflow gathers there, within 50 um of
# a channel's ends.
set congestion_file $::env(LAYOUT_DIR)/4_place_congestion.rpt
file delete $congestion_file
# Without -allow_congestion the router stops on overflow, so a clean return proves there is
# none; only then is a missing report read as zero.
set overflow_free [expr {![catch {global_route -congestion_report_file $congestion_file}]}]
if {!$overflow_free} {
  global_route -allow_congestion -congestion_report_file $congestion_file
}
set mouth [expr {round(50 * $dbu)}]
set total 0
set at_mouths 0
set over_banks 0
set bank_boxes [lmap inst [dict values $banks] {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
if {$overflow_free} {
  set markers {}
} elseif {![file exists $congestion_file]} {
  error "global routing overflowed but wrote no congestion report"
} else {
  set report [open $congestion_file]
  set markers [regexp -all -inline {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)} [read $report]]
  close $report
}
foreach {all x0 y0 x1 y1} $markers {
  incr total
  set x [expr {($x0 + $x1) / 2 * $dbu}]
  set y [expr {($y0 + $y1) / 2 * $dbu}]
  foreach box $channels {
    lassign $box left bottom right top
    if {$y >= $bottom && $y <= $top && (abs($x - $left) <= $mouth || abs($x - $right) <= $mouth)} {
      incr at_mouths
      break
    }
  }
  foreach box $bank_boxes {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      incr over_banks
      break
    }
  }
}
puts "congestion: $total gcells over capacity, $at_mouths of them at the channel mouths, $over_banks over the banks"

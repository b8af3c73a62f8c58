source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/5_3_shift_hold.odb
keep_padding
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers

# GLOBAL ROUTE AND REPAIR
foreach {layers share} $global_route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set before [cell_names]
repair_timing -hold -hold_margin $hold_margin
puts "groute: [record_new_cells $before 5_4_groute_hold_buffers.txt] cells added by hold repair"
detailed_placement
global_connect

# The repaired design is routed again from scratch. Overflow left here is counted in the
# congestion report and left to detailed routing. The router writes that report only when it
# overflows, and without -allow_congestion it stops on overflow, so a clean return is the proof
# of none.
set congestion_file $::env(LAYOUT_DIR)/5_4_congestion.rpt
file delete $congestion_file
if {![catch {global_route -congestion_report_file $congestion_file}]} {
  set overflow 0
} else {
  global_route -allow_congestion -congestion_report_file $congestion_file
  if {![file exists $congestion_file]} {
    error "global routing overflowed but wrote no congestion report"
  }
  set report [open $congestion_file]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "groute: $overflow gcells over capacity after repair"
estimate_parasitics -global_routing

# DETOURED NETS
# A net counts as detoured where its global route is more than twice its pins' half perimeter
# and at least 200 um longer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detoured 0
set detoured_clock 0
set worst {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set hpwl [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  set length 0.0
  foreach guide $guides {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  set length [expr {$length / $dbu}]
  if {$length > 2 * $hpwl && $length - $hpwl > 200} {
    incr detoured
    if {[$net getSigType] eq "CLOCK"} {
      incr detoured_clock
    }
    lappend worst [list [$net getName] $hpwl $length]
  }
}
puts "groute: $detoured nets detoured, $detoured_clock of them clock nets"
foreach item [lrange [lsort -real -decreasing -index 2 $worst] 0 9] {
  lassign $item name hpwl length
  puts [format "groute: detour %s, pins %.0f um apart, route %.0f um" $name $hpwl $length]
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin 10
detailed_placement
check_placement -verbose
global_connect
check_antennas

# FILLER
# Fill goes in before detailed routing, which then routes clear of it.
filler_placement $filler_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 5_4_groute

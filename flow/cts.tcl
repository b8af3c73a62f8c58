source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/4_place.odb
keep_padding
read_sdc $::env(SDC)
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers

# SPINE, RIBS AND THE TREES BELOW
source [file join [file dirname [info script]] clock_tree.tcl]
detailed_placement
set tree_cells [get_cells {clock_trunk clock_centre clock_spine_* clock_rib_* clock_tap_*}]
set_dont_touch $tree_cells
set_dont_touch [get_nets $tree_net_names]
clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# FABRIC CLOCK ROOT
# The builder hangs fabric_clk's first buffers, far apart, straight on the port: 0.26 pF at the
# pin, which the SoC's driver would have to carry and which put 0.4 ns between the timing model's
# insertion delay at an ideal edge and sign-off's with its driving cell (R13). One buffer beside
# the pin takes the net, so the pin sees one input.
set port_net [[$block findBTerm fabric_clk] getNet]
set port_box [[$block findBTerm fabric_clk] getBBox]
insert_buffer -buffer_cell $fabric_clock_root_cell -net [get_nets [$port_net getName]] \
  -buffer_name fabric_clock_root -net_name fabric_clock_root_net
set port_loads [[[$block findBTerm fabric_clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clock tree: fabric_clk port still drives [llength $port_loads] pins"
}
set root [[lindex $port_loads 0] getInst]
place_on_row $root \
  [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $site_width)}] \
  [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
puts "clock tree: fabric_clk port drives [$root getName] alone"

# LEAF BUFFER HOMES
# The builder leaves some leaf buffers far from the registers that they drive: on the R13 route
# 288 of 2,790 stood over 100 um from their sinks, which lay within 100 um of each other, most of
# them across a bank from their sinks (the clock slew miss at the bank 1 captures). Each leaf
# buffer farther than the home distance from its sinks' centre goes there, off the macros.
set leaf_moves 0
set leaf_before 0.0
set leaf_after 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set leaf 1
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf_* [$load getName]] || [string match clock_* [$load getName]]} {
      set leaf 0
      break
    }
    lappend sinks [$iterm getBBox]
  }
  if {!$leaf || [llength $sinks] == 0} {
    continue
  }
  set sx 0.0
  set sy 0.0
  foreach box $sinks {
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set sx [expr {round($sx / [llength $sinks])}]
  set sy [expr {round($sy / [llength $sinks])}]
  lassign [$inst getLocation] x y
  set distance [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
  if {$distance <= $clock_leaf_home_distance} {
    continue
  }
  place_on_row $inst $sx $sy
  lassign [$inst getLocation] x y
  set leaf_before [expr {$leaf_before + $distance}]
  set leaf_after [expr {$leaf_after + (abs($sx - $x) + abs($sy - $y)) / double($dbu)}]
  incr leaf_moves
}
if {$leaf_moves > 0} {
  puts [format "clock tree: %d leaf buffers moved to their sinks, mean distance %.1f um before, %.1f um after" \
    $leaf_moves [expr {$leaf_before / $leaf_moves}] [expr {$leaf_after / $leaf_moves}]]
} else {
  puts "clock tree: every leaf buffer stands within $clock_leaf_home_distance um of its sinks"
}
detailed_placement
unset_dont_touch $tree_cells
unset_dont_touch [get_nets $tree_net_names]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_touch [get_cells {clock_trunk clock_centre clock_spine_* clock_rib_* clock_tap_* clock_balance* fabric_clock_root*}]
set_dont_touch [get_cells $clock_inverters]
set_dont_touch [get_nets $tree_net_names]

# TRUNK ROUTING RULE
create_ndr -name $clock_trunk_ndr -width $clock_trunk_ndr_width -spacing $clock_trunk_ndr_spacing
foreach net $tree_net_names {
  assign_ndr -ndr $clock_trunk_ndr -net $net
}

# Port budgets count from the mean arrival at the registers, which the tree has just moved,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency

# REPAIR
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage 5_1_cts

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/4_place.odb
keep_padding
read_sdc $::env(SDC)
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers

# SPINE, RIBS AND LEAF CELLS
source [file join [file dirname [info script]] clock_tree.tcl]
detailed_placement

# FABRIC CLOCK ROOT
# One buffer beside the pin takes the port's net before the builder runs, so that the port
# drives one input and the builder's tree hangs below that buffer. Hung on the port after the
# builder, the buffer drove the builder's first level, far apart, and its slew reached 0.44 ns
# at the slow corner (R14).
set port_box [[$block findBTerm fabric_clk] getBBox]
insert_buffer -buffer_cell $fabric_clock_root_cell -net [get_nets [[[$block findBTerm fabric_clk] getNet] getName]] \
  -buffer_name fabric_clock_root -net_name fabric_clock_root_net
set port_loads [[[$block findBTerm fabric_clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clock tree: fabric_clk port still drives [llength $port_loads] pins"
}
set root [[lindex $port_loads 0] getInst]
place_on_row $root \
  [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $site_width)}] \
  [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]

# The fabric registers lie in the middle of the core, 740 um south of the pin. A second buffer at
# their centre takes the root's net, so that the root drives one wire south and the builder's tree
# starts among the registers. With the builder's first level on the root, that buffer drove four
# cells 740 um away and 840 um apart, 0.23 pF, and its slew reached 0.44 ns at the slow corner.
set sum_x 0
set sum_y 0
set count 0
foreach iterm [[[$root findITerm X] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [centre_of $iterm] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
insert_buffer -buffer_cell $fabric_clock_root_cell -net [get_nets [[[$root findITerm X] getNet] getName]] \
  -buffer_name fabric_clock_trunk -net_name fabric_clock_trunk_net
set fabric_root_net [[[$root findITerm X] getNet] getName]
foreach iterm [[$block findNet $fabric_root_net] getITerms] {
  if {![$iterm isOutputSignal]} {
    set fabric_trunk [$iterm getInst]
  }
}
place_on_row $fabric_trunk [expr {$sum_x / $count}] [expr {$sum_y / $count}]
lappend tree_net_names $fabric_root_net
set fabric_tree_net [[[$fabric_trunk findITerm X] getNet] getName]
puts "clock tree: fabric_clk port drives [$root getName] alone, and [$root getName] drives [$fabric_trunk getName] at the fabric registers"

# TREES BELOW THE RIB ENDS
# The builder makes a tree on each rib end and on the fabric clock's trunk net alone, so the
# spine, the ribs and the leaf cells stay as drawn.
set tree_cells [get_cells {clock_trunk clock_centre_* clock_spine_* clock_rib_* clock_quarter_* clock_tap_*}]
set_dont_touch $tree_cells
set_dont_touch [get_cells $leaf_cell_names]
set_dont_touch [get_nets $tree_net_names]
set_dont_touch [get_nets $leaf_cell_net_names]
clock_tree_synthesis -clk_nets [concat $leaf_net_names $fabric_tree_net] -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]

# LEAF BUFFER HOMES
# The builder leaves some leaf buffers far from the registers that they drive: on the R13 route
# 288 of 2,790 stood over 100 um from their sinks, which lay within 100 um of each other, most of
# them across a bank from their sinks (the clock slew miss at the bank 1 captures). Each leaf
# buffer farther than the home distance from its sinks' centre goes there, off the macros. The
# leaf cells count as its sinks: the builder had put such buffers in clumps up to 180 um from
# the leaf cells that they drive, in the free rows of the bands (R16 trials).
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
    if {[string match clkbuf_* [$load getName]]} {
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
# TRUNK ROUTING RULE
create_ndr -name $clock_trunk_ndr -width $clock_trunk_ndr_width -spacing $clock_trunk_ndr_spacing
foreach net $tree_net_names {
  assign_ndr -ndr $clock_trunk_ndr -net $net
}

# BALANCE ON GLOBAL ROUTES
# The balance reads the tree on global routes, since placement estimates see neither the layers
# that the spine and ribs take nor their detours. A rib detoured 200 um round a crowded channel
# put 0.28 ns between two rib ends that the placement estimates had balanced (R16 trials).
source $::env(LAYER_RC)
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
foreach {layers share} $global_route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion
unset_dont_touch $tree_cells
unset_dont_touch [get_nets $tree_net_names]
unset_dont_touch [get_cells $leaf_cell_names]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_touch [get_cells {clock_trunk clock_centre_* clock_spine_* clock_rib_* clock_quarter_* clock_tap_* clock_balance* fabric_clock_root* fabric_clock_trunk*}]
set_dont_touch [get_cells $clock_inverters]
set_dont_touch [get_cells $leaf_cell_names]
set_dont_touch [get_nets $tree_net_names]
set_wire_rc -clock -layer $clock_estimate_layer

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

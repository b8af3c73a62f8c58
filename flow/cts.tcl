source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/4_place.odb
keep_padding
read_sdc $::env(SDC)
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -layer $clock_estimate_layer
set_routing_layers -signal $signal_layers

# SPINE AND RIBS
source [file join [file dirname [info script]] clock_tree.tcl]

# FABRIC CLOCK ROOT
# One buffer beside the pin takes the port's net before the builder runs, so that the port
# drives one input (the SoC's driver carries no more; R13 had 0.26 pF on the pin). The fabric
# registers lie across the middle of the core, their centre about 1 mm from the pin. Hung on the
# root, the builder's first level drove four cells that far away and its slew reached 0.44 ns at
# the slow corner (R14), so repeaters at most the fabric segment apart carry the clock from the
# root to a trunk buffer at the centre of the registers, and the builder's tree starts there.
set port_net [[$block findBTerm fabric_clk] getNet]
set port_box [[$block findBTerm fabric_clk] getBBox]
set fabric_sinks {}
foreach iterm [$port_net getITerms] {
  lappend fabric_sinks $iterm
}
insert_buffer -buffer_cell $fabric_clock_root_cell -net [get_nets [$port_net getName]] \
  -buffer_name fabric_clock_root -net_name fabric_clock_root_net
set port_loads [[[$block findBTerm fabric_clk] getNet] getITerms]
if {[llength $port_loads] != 1} {
  error "clock tree: fabric_clk port still drives [llength $port_loads] pins"
}
set root [[lindex $port_loads 0] getInst]
set root_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $site_width)}]
set root_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
place_on_row $root $root_x $root_y
set sum_x 0
set sum_y 0
foreach iterm $fabric_sinks {
  set box [$iterm getBBox]
  incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set fabric_x [expr {$sum_x / [llength $fabric_sinks]}]
set fabric_y [expr {$sum_y / [llength $fabric_sinks]}]
set fabric_way [expr {(abs($fabric_x - $root_x) + abs($fabric_y - $root_y)) / double($dbu)}]
set fabric_cells [expr {max(1, int(ceil($fabric_way / $fabric_clock_segment)))}]
set driver $root
set fabric_net_names {}
for {set index 1} {$index <= $fabric_cells} {incr index} {
  set net_name [[[$driver findITerm X] getNet] getName]
  set cell [insert_buffer -buffer_cell $fabric_clock_root_cell -net [get_nets $net_name] \
    -buffer_name fabric_clock_trunk -net_name fabric_clock_trunk_net]
  set share [expr {double($index) / $fabric_cells}]
  place_on_row $cell [expr {round($root_x + $share * ($fabric_x - $root_x))}] [expr {round($root_y + $share * ($fabric_y - $root_y))}]
  lappend fabric_net_names $net_name
  set driver $cell
}
puts [format "clock tree: fabric_clk port drives %s alone, and %d buffers carry it %.0f um to the centre of its registers" \
  [$root getName] $fabric_cells $fabric_way]

# TREES BELOW THE RIB ENDS
detailed_placement
set tree_cells [get_cells {clock_trunk clock_centre_* clock_spine_* clock_rib_* clock_quarter_* clock_tap_* fabric_clock_*}]
set_dont_touch $tree_cells
set_dont_touch [get_nets $tree_net_names]
clock_tree_synthesis -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew -max_slew $clock_max_slew
# The builder makes no tree for a clock whose first net is dont_touch, so the fabric trunk's
# nets are held as drawn only once its tree is built.
set tree_net_names [concat $tree_net_names $fabric_net_names]
set_propagated_clock [all_clocks]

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

# TRUNK ROUTING RULE
create_ndr -name $clock_trunk_ndr -width $clock_trunk_ndr_width -spacing $clock_trunk_ndr_spacing
foreach net $tree_net_names {
  assign_ndr -ndr $clock_trunk_ndr -net $net
}

# BALANCE ON GLOBAL ROUTES
# The balance reads the tree on global routes, since placement estimates see neither the layers
# that the spine and ribs take nor their detours: global routes added 0.05 to 0.13 ns to the SRAM
# lead that the R14 tree stage had set on estimates, and a rib detoured round a crowded channel put
# 0.28 ns between two rib ends that estimates had balanced (R16 trials).
source $::env(LAYER_RC)
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
foreach {layers share} $global_route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}
global_route -allow_congestion
unset_dont_touch $tree_cells
unset_dont_touch [get_nets $tree_net_names]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_touch [get_cells {clock_trunk clock_centre_* clock_spine_* clock_rib_* clock_quarter_* clock_tap_* clock_balance* fabric_clock_*}]
set_dont_touch [get_cells $clock_inverters]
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

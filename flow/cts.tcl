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
unset_dont_touch $tree_cells
unset_dont_touch [get_nets $tree_net_names]
source [file join [file dirname [info script]] clock_balance.tcl]
set_dont_touch [get_cells {clock_trunk clock_centre clock_spine_* clock_rib_* clock_tap_* clock_balance*}]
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

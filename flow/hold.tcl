source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/$::env(HOLD_FROM).odb
keep_padding
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers
set before [cell_names]

# Each mode is repaired in a session of its own. Shift paths run from each scan flip-flop's Q
# to the next one's SCD, which the functional constraints disable.
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
estimate_parasitics -placement
puts [format "hold: worst hold slack %.3f ns before repair" [sta::worst_slack -min]]
repair_timing -hold -hold_margin $hold_margin
puts [format "hold: worst hold slack %.3f ns after repair" [sta::worst_slack -min]]
detailed_placement
check_placement -verbose
global_connect
puts "hold: [record_new_cells $before $::env(HOLD_TO)_buffers.txt] cells added"

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_stage $::env(HOLD_TO)

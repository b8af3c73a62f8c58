source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/6_1_close.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# CHECKS
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_violations [check_antennas]
puts "final: $antenna_violations antenna violations"

# TIMING ON EXTRACTED WIRES
# The extraction reaches the timer only through a SPEF file. Without it the stage timed the
# routed design with no wire load and read +0.031 ns where sign-off read -1.040 ns (R13 trials).
extract_parasitics -ext_model_file $::env(RC_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $::env(LAYOUT_DIR)/6_2_final.spef
read_spef $::env(LAYOUT_DIR)/6_2_final.spef
puts [format "final: setup slack %.3f ns" [sta::worst_slack -max]]
puts [format "final: hold slack %.3f ns" [sta::worst_slack -min]]
report_tns
report_clock_latency
report_design_area

# OUTPUTS
write_stage 6_2_final
write_verilog -remove_cells [concat $filler_cells $antenna_diode] $::env(LAYOUT_DIR)/final.v

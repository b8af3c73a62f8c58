source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/5_4_groute.odb
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# DETAILED ROUTE
set_thread_count $route_threads
detailed_route -output_drc $::env(LAYOUT_DIR)/6_1_route_drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)
repair_routed_antennas $::env(LAYOUT_DIR)/6_1_route_drc.rpt -verbose 1 {*}$::env(ROUTE_ARGS)

# Stages of the router's own that repair timing on the routed design.
if {[info exists ::env(ROUTE_HOOK)] && $::env(ROUTE_HOOK) ne ""} {
  source $::env(ROUTE_HOOK)
}

write_stage 6_1_route

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/$::env(ECO_FROM).odb
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $signal_layers
set_thread_count $route_threads

# ECO ON THE ROUTED DESIGN
# Timing and limits are repaired on extracted wires at the slow and fast corners, the touched
# nets routed again and the router's last markers mended, by the router's own stages. The
# clock tree keeps its dont_touch from the tree stage.
set before [cell_names]
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
} else {
  puts "eco: no ECO stage for this router, the route is passed on as it is"
}
repair_routed_antennas $::env(LAYOUT_DIR)/$::env(ECO_TO)_drc.rpt {*}$::env(ECO_ROUTE_ARGS)
# Fill and decap cells that the repair lays again, and antenna diodes, are new cells too, but
# no hold buffers. The routed repair mends setup, hold and limits in one command, so the new
# cells are told apart by the names that the repair gives them: hold repair names its buffers
# hold*, while setup repair's rebuffer*, split* and the like go to a list of their own. Up to
# R14 both went to the hold list, which put 4,012 setup buffers into the hold-buffer share.
set added {}
set repaired {}
foreach name [dict keys [cell_names]] {
  if {![dict exists $before $name]} {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[string match *_fill_* $master] || [string match *_decap_* $master] || $master eq $antenna_diode} {
      continue
    }
    if {[string match hold* $name]} {
      lappend added $name
    } else {
      lappend repaired $name
    }
  }
}
set list [open $::env(LAYOUT_DIR)/$::env(ECO_TO)_hold_buffers.txt w]
puts $list [join [lsort $added] \n]
close $list
set list [open $::env(LAYOUT_DIR)/$::env(ECO_TO)_repair_cells.txt w]
puts $list [join [lsort $repaired] \n]
close $list
puts "eco: [llength $repaired] cells added by setup and limit repair"
puts "eco: [llength $added] cells added by hold repair"
check_placement -verbose
global_connect
check_antennas

write_stage $::env(ECO_TO)

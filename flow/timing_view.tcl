source [file join [file dirname [info script]] load.tcl]
read_db $::env(FINAL_DB)

# CONSTRAINTS
# The driving cells are left out, because the model would count the slow library's driver of the
# clock port into every arc at every corner; the SoC drives the ports with its own cells. The
# derates stay: the model writer times the port checks with them (flow/derate_model.py then
# gives them to the clock-to-output arcs).
set corner $::env(VIEW_CORNER)
set source [open $::env(SDC)]
set constraints $::env(LAYOUT_DIR)/timing_view_$corner.sdc
set output [open $constraints w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $source
close $output
if {$dropped == 0} {
  error "timing_view: no set_driving_cell line found in $::env(SDC)"
}
set ::clock_tree_built 1
read_sdc $constraints

# PARASITICS
# The SPEF view, extracted as sign-off extracts (flow/view_spef.tcl)
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
set library $::env(VIEW_LIBRARY)
write_timing_model -library_name $library -cell_name kf_observer $::env(VIEW_OUT)
puts "timing_view: $library from $::env(VIEW_SPEF)"

# The insertion delay that the model's clock tree arcs give, for the comparison with sign-off.
report_clock_latency

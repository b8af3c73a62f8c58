source [file join [file dirname [info script]] load.tcl]
read_db $::env(FINAL_DB)

# CONSTRAINTS
# Written from the routed tree, so that the port budgets name the registers nearest the mean
# clock arrival as signoff's helper chose them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(VIEW_OUT)
puts "sdc_view: $::env(VIEW_MODE) constraints from $::env(SDC) in $::env(VIEW_OUT)"

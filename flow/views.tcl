source [file join [file dirname [info script]] load.tcl]
read_db $::env(FINAL_DB)

# LEF ABSTRACT
# Every layer that the block uses is blocked whole, so the SoC routes over it on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/kf_observer.lef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp $::env(VIEWS_DIR)/kf_observer.sdc
puts "views: abstract and constraints in $::env(VIEWS_DIR)"

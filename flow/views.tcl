source [file join [file dirname [info script]] load.tcl]
read_db $::env(FINAL_DB)

# LEF ABSTRACT
# Every layer that the block uses is blocked whole, so the SoC routes over it on TopMetal2 alone.
# The supply pins are the TopMetal1 straps, which the abstract keeps as pins under the blockage.
set abstract $::env(VIEW_OUT)
write_abstract_lef -bloat_occupied_layers $abstract
puts "views: abstract in $abstract"

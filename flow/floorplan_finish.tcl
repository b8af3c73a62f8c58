source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/1_1_outline.odb

# MACROS
source $::env(LAYOUT_DIR)/1_2_macros.tcl
cut_rows -halo_width_x $halo_other -halo_width_y $halo_pin_edge

# PINS
source $::env(LAYOUT_DIR)/1_3_pins.tcl

# Buffers from synthesis were chosen before the cells had places. Repair after global
# placement puts them back where the wires need them.
remove_buffers

set_routing_layers -signal $signal_layers
write_stage 1_floorplan

source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/1_floorplan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -spacing $m5_strap_spacing -starts_with POWER
set core [[ord::get_db_block] getCoreArea]
set core_half_width [expr {([$core xMax] - [$core xMin]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set tm1_offset [expr {fmod($core_half_width - ($tm1_strap_width + $tm1_strap_spacing) / 2.0, $tm1_strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_offset -spacing $tm1_strap_spacing -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells [list $bank_master $table_master] -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 2_power_grid

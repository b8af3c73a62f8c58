source [file join [file dirname [info script]] load.tcl]
read_db $::env(FINAL_DB)

# EXTRACTION
# The flow platform's rules for the kit hold one model, the nominal one, which gives the typical
# file. The slow and fast files scale every capacitance by 1.11 and 0.89 through the SPEF's
# capacitance unit, so that max and min RC lie 11 % from nominal as in sign-off's timing, with
# resistance left nominal. The kit's own min, nom and max rule files for this extractor
# (libs.tech/librelane/openrcx) were not taken, because their capacitance tables are about 2.5
# times those of the flow's rules, and sign-off uses the latter.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES) {*}$::env(EXTRACT_ARGS)
set typical $::env(LAYOUT_DIR)/final_typ.spef
write_spef $typical

# CORNERS
scale_capacitance $typical $::env(LAYOUT_DIR)/final_slow.spef 1.11
scale_capacitance $typical $::env(LAYOUT_DIR)/final_fast.spef 0.89
puts "extract: typical, slow and fast parasitics in $::env(LAYOUT_DIR)"

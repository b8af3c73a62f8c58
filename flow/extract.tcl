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
proc scale_capacitance {source target factor} {
  set input [open $source]
  set output [open $target.new w]
  set scaled 0
  while {!$scaled && [gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      set line [format "*C_UNIT %.6g %s" [expr {$value * $factor}] $unit]
      set scaled 1
    } elseif {[string match {\*D_NET*} $line]} {
      break
    }
    puts $output $line
  }
  if {!$scaled} {
    error "extract: no capacitance unit in the header of $source"
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.new $target
}

scale_capacitance $typical $::env(LAYOUT_DIR)/final_slow.spef 1.11
scale_capacitance $typical $::env(LAYOUT_DIR)/final_fast.spef 0.89
puts "extract: typical, slow and fast parasitics in $::env(LAYOUT_DIR)"

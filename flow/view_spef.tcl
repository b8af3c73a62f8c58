# The parasitics of the hand-off views, extracted as sign-off extracts them: by the timer that
# sign-off runs, from the final DEF, with the extraction rules of the flow, every cut layer given
# the resistance of the technology LEF, and one extraction scaled to each corner through the
# SPEF's capacitance unit (sign-off's slow and fast files hold the same numbers as its typical one,
# under a unit of 1.12 and 0.88 pF). The router's own extraction (flow/extract.tcl) gives its vias
# no resistance and differs from this by several per cent, which moved the models' port slacks by
# up to 30 ps against sign-off's.
#
# Settings from the environment: TECH_LEF, CELL_LEF, MACRO_LEFS, VIEW_DEF, RC_RULES, VIEW_SPEF_DIR,
# VIEW_SPEF_SCALES ("corner factor" pairs).
if {[catch {

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(VIEW_DEF)

# Each cut layer's resistance, as the technology LEF gives it
set tech [ord::get_db_tech]
set source [open $::env(TECH_LEF)]
set layer ""
set cuts {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set type ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
  } elseif {$layer ne "" && $type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $source
if {![dict size $cuts]} { error "no cut layer with a resistance in $::env(TECH_LEF)" }
dict for {name ohms} $cuts {
  set found [$tech findLayer $name]
  if {$found eq "NULL"} { error "cut layer $name of the LEF is not in the database" }
  $found setResistance $ohms
}
puts "view_spef: cut resistances [join [dict map {name ohms} $cuts { set ohms }] { }] ohm on [dict keys $cuts]"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)

set typical $::env(VIEW_SPEF_DIR)/view_typ.spef
write_spef $typical.new
file rename -force $typical.new $typical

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
  if {!$scaled} { error "view_spef: no capacitance unit in the header of $source" }
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.new $target
}
foreach {corner factor} $::env(VIEW_SPEF_SCALES) {
  if {$corner eq "typ"} continue
  scale_capacitance $typical $::env(VIEW_SPEF_DIR)/view_$corner.spef $factor
}
puts "view_spef: parasitics of [join [dict keys $::env(VIEW_SPEF_SCALES)] {, }] in $::env(VIEW_SPEF_DIR)"

} error]} { puts "Error: $error"; exit 1 }

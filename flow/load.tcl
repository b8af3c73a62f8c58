source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Stages that repair hold load the fast corner beside the slow one.
if {[info exists ::env(FAST_LIBS)] && $::env(FAST_LIBS) ne ""} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

proc write_stage {name} {
  write_db $::env(LAYOUT_DIR)/$name.odb
  write_def $::env(LAYOUT_DIR)/$name.def
}

proc record_new_cells {before name} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  set file [open $::env(LAYOUT_DIR)/$name w]
  foreach inst [lsort $added] {
    puts $file $inst
  }
  close $file
  return [llength $added]
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells keep the padding of placement through every later legalization.
proc keep_padding {} {
  lassign $::place_padding left right
  set_placement_padding -global -left $left -right $right
}

# A SPEF of another corner, with every capacitance scaled through the capacitance unit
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
    error "scale_capacitance: no capacitance unit in the header of $source"
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $target.new $target
}

# Antenna faults that detailed routes lay where global routing's repair saw none get a diode each,
# and the router joins it. The clock tree's nets are freed from dont_touch for that alone: its
# wide spine rule took one tap net into a delay cell over the ratio (R23 trial F7).
proc repair_routed_antennas {drc_report args} {
  global antenna_diode
  set count [check_antennas]
  if {$count == 0} {
    return 0
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas $antenna_diode -diode_only
  foreach net $held {
    $net setDoNotTouch 1
  }
  detailed_route -output_drc $drc_report {*}$args
  set left [check_antennas]
  puts "antennas: $count nets over the ratio on detailed routes, $left after diodes"
  return $left
}

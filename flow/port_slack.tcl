# Each port's worst setup and hold slack on the routed layout, timed as sign-off times it: the
# timer that sign-off runs, the libraries and parasitics of sign-off's run, one corner a session,
# the mode's SDC read from the project's root after the sign-off helper, clocks propagated,
# on-chip variation, and the parasitics read again after the constraints. Sign-off's own table
# keeps only each endpoint's worst path, so an input's slack is not in it; this session gives it.
#
# Lines of PORT_SLACK_OUT, tab-separated:
#   corner  CORNER MODE
#   reference CLOCK PIN EARLY LATE         the clock arrival at the pin that the port budgets
#                                          count from, early and late, ns
#   clock_port CLOCK PORT EARLY LATE SLEW  arrival and transition at the clock port
#   port PORT DIRECTION SETUP HOLD         worst slack of the paths through the port, ns ("-" for none)
#   delay KIND PORT CLOCK BOUND VALUE REFERENCE   the constraints' port delays as the timer holds them
#   load PORT PF / driver PORT CELL PIN
#   clock NAME PERIOD PORT / uncertainty CLOCK SETUP|HOLD NS / derate EARLY|LATE KIND FACTOR
#   exception COMMAND PORT FLAGS VALUE     exceptions that start at a port
#   end
# Settings from the environment: PORT_LIBS, TECH_LEF, CELL_LEF, MACRO_LEFS, PORT_DEF, PORT_SPEF,
# PORT_SDC, PORT_CORNER, PORT_MODE, PORT_ROOT, PORT_SLACK_OUT.
if {[catch {

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(PORT_LIBS) { read_liberty $lib }
read_def $::env(PORT_DEF)

set spef $::env(PORT_SPEF)
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

set out_path $::env(PORT_SLACK_OUT)
set here [pwd]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $::env(PORT_CORNER)
set ::SIGNOFF_MODE $::env(PORT_MODE)
set ::env(SIGNOFF_CORNER) $::env(PORT_CORNER)
set ::env(SIGNOFF_MODE) $::env(PORT_MODE)
cd $::env(PORT_ROOT)
foreach file $::env(PORT_SDC) { uplevel #0 [list source $file] }
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef

set out [open $out_path.new w]
proc emit {args} { puts $::out [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
emit corner $::env(PORT_CORNER) $::env(PORT_MODE)

# The constraints as the timer holds them, read back through a safe interpreter.
set_cmd_units -time ns -capacitance pF
set constraints [file join [file dirname $out_path] [file rootname [file tail $out_path]].sdc]
write_sdc -no_timestamp -digits 6 $constraints
set reader [interp create -safe]
# Ports read as their bare names, and every other object as KIND:NAME.
$reader eval { proc get_ports {name args} { return $name } }
foreach kind {pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {name args} "return \[lmap each \$name { string cat $kind: \$each }\]"]
}
$reader eval { proc current_design {args} { return } }
proc sdc_line {command args} {
  switch -- $command {
    set_input_delay - set_output_delay {
      set value [lindex $args 0]
      set clock [string map {clocks: {}} [lindex [lindex $args [expr {[lsearch -exact $args -clock] + 1}]] 0]]
      set bound [expr {"-max" in $args ? "max" : "-min" in $args ? "min" : "both"}]
      set at [lsearch -exact $args -reference_pin]
      set reference [expr {$at < 0 ? "-" : [string map {pins: {}} [lindex [lindex $args $at+1] 0]]}]
      foreach port [lindex $args end] {
        foreach each [expr {$bound eq "both" ? {max min} : $bound}] {
          emit delay [string map {set_ {} _delay {}} $command] $port $clock $each $value $reference
        }
      }
    }
    create_clock {
      set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
      set period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
      emit clock $name $period [lindex $args end]
    }
    set_clock_uncertainty {
      set side [expr {"-setup" in $args ? "setup" : "-hold" in $args ? "hold" : "both"}]
      foreach each [expr {$side eq "both" ? {setup hold} : $side}] {
        emit uncertainty [string map {clocks: {}} [lindex $args end]] $each [lindex $args end-1]
      }
    }
    set_timing_derate {
      if {[string match {*:*} [lindex $args end]]} {
        error "a derate on objects is not carried into the boundary of the model: $args"
      }
      set side [expr {"-early" in $args ? "early" : "late"}]
      set kinds [lmap kind {cell_delay net_delay cell_check} { if {"-$kind" ni $args} continue; set kind }]
      foreach kind [expr {[llength $kinds] ? $kinds : {cell_delay net_delay}}] {
        emit derate $side $kind [lindex $args end]
      }
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      set at [lsearch -exact $args -from]
      if {$at < 0} return
      set flags [lsearch -all -inline -regexp $args {^-(ignore_clock_latency|setup|hold|rise|fall)$}]
      set value [lindex [lsearch -all -inline -regexp $args {^-?[0-9.]+$}] 0]
      foreach object [lindex $args $at+1] {
        if {![string match {*:*} $object]} { emit exception $command $object [join $flags ,] $value }
      }
    }
    set_load {
      foreach port [lindex $args end] { emit load $port [lindex $args end-1] }
    }
    set_driving_cell {
      set cell [lindex $args [expr {[lsearch -exact $args -lib_cell] + 1}]]
      set pin [lindex $args [expr {[lsearch -exact $args -pin] + 1}]]
      foreach port [lindex $args end] { emit driver $port $cell $pin }
    }
  }
}
$reader alias unknown sdc_line
$reader invokehidden source $constraints

# The pin that each clock's port budgets count from, and its arrival early and late, once the
# timer has searched again with the parasitics.
sta::worst_slack_cmd max
foreach {key pin} [array get ::clock_arrival::chosen] {
  lassign [split $key ,] clock label
  set vertex [lindex [$pin vertices] 0]
  set early [dict values [dict filter [::clock_arrival::edges $vertex rise min] key [list $clock *]]]
  set late [dict values [dict filter [::clock_arrival::edges $vertex rise max] key [list $clock *]]]
  if {![llength $early] || ![llength $late]} { error "no arrival of $clock at $label" }
  emit reference $clock $label [ns [tcl::mathfunc::min {*}$early]] [ns [tcl::mathfunc::max {*}$late]]
}

# The clock ports: arrival of the rising edge at each, and its transition.
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    if {![$pin is_top_level_port]} continue
    set vertex [lindex [$pin vertices] 0]
    set early [dict values [::clock_arrival::edges $vertex rise min]]
    set late [dict values [::clock_arrival::edges $vertex rise max]]
    emit clock_port [get_name $clock] [get_full_name $pin] [ns [tcl::mathfunc::min 0 {*}$early]] \
      [ns [tcl::mathfunc::max 0 {*}$late]] [format %.6f [get_property $pin slew_max]]
  }
}

# Every signal port's worst slack: that of the worst path through it, setup and hold.
# The property is in the session's time unit (ns); an unconstrained pin reads as a huge number.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return - }
  return [format %.6f $value]
}
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout}} continue
  if {[sta::is_clock [lindex [sta::get_port_pins_error pins $port] 0]]} continue
  emit port [get_full_name $port] $direction [slack_text [get_property $port slack_max]] \
    [slack_text [get_property $port slack_min]]
}
emit end
close $out
file rename -force $out_path.new $out_path
puts "port_slack: [file tail $out_path] from [file tail $spef]"

} error]} { puts "Error: $error"; exit 1 }

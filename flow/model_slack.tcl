# Each port's worst setup and hold slack when the timing model alone is timed in the bench of
# flow/model_ports.py, with on-chip variation as in sign-off. Lines of MODEL_SLACK_OUT, as those
# of flow/port_slack.tcl: port PORT DIRECTION SETUP HOLD, then end.
# Settings from the environment: MODEL_LIBS (the corner's cell library for the drivers, then the
# model), MODEL_VERILOG, MODEL_SDC, MODEL_CELL, MODEL_SLACK_OUT.
if {[catch {

foreach lib $::env(MODEL_LIBS) { read_liberty $lib }
read_verilog $::env(MODEL_VERILOG)
link_design $::env(MODEL_CELL)
read_sdc $::env(MODEL_SDC)
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

set out_path $::env(MODEL_SLACK_OUT)
set out [open $out_path.new w]
proc emit {args} { puts $::out [join $args \t] }
# The property is in the session's time unit (ns); an unconstrained pin reads as a huge number.
proc slack_text {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} { return - }
  return [format %.6f $value]
}
emit model [file tail [lindex $::env(MODEL_LIBS) end]]
set clock_ports {}
foreach clock [all_clocks] { foreach pin [$clock sources] { lappend clock_ports [get_full_name $pin] } }
foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
  set direction [get_property $port direction]
  if {$direction ni {input output inout} || [get_full_name $port] in $clock_ports} continue
  emit port [get_full_name $port] $direction [slack_text [get_property $port slack_max]] \
    [slack_text [get_property $port slack_min]]
}
emit end
close $out
file rename -force $out_path.new $out_path
puts "model_slack: [file tail $out_path]"

} error]} { puts "Error: $error"; exit 1 }

set started [clock seconds]

# SETTINGS FROM MAKE
foreach word $argv {
    set split [string first = $word]
    if {$split < 1} { error "synth.tcl: '$word' is not NAME=VALUE" }
    set setting([string range $word 0 [expr {$split - 1}]]) [string range $word [expr {$split + 1}] end]
}
foreach name {top files liberty tech_lef cell_lef approved macros sdc sdc_dir threads out} {
    if {![info exists setting($name)] || $setting($name) eq ""} { error "synth.tcl: $name is not given" }
}
foreach name {parameters includes defines effort} {
    if {![info exists setting($name)]} { set setting($name) "" }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

proc read_lines {path} {
    set channel [open $path]
    set lines {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} { lappend lines [string trim $line] }
    }
    close $channel
    return $lines
}

# LIBRARIES
# The standard cells come first, since the first library sets the units.
foreach liberty $setting(liberty) {
    read_liberty $liberty
}
read_lef -tech $setting(tech_lef)
read_lef -library {*}$setting(cell_lef)

# APPROVED CELLS
set approved [read_lines $setting(approved)]
foreach name $approved {
    if {![llength [get_lib_cells -quiet $name]]} { error "synth.tcl: approved cell $name is not in the libraries" }
}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {$name ni $approved && $name ni $setting(macros)} { lappend barred $name }
}
set_dont_use $barred
puts "synth.tcl: [llength $approved] approved cells, [llength $barred] barred"

# DESIGN
set files [read_lines $setting(files)]
set options {}
foreach parameter $setting(parameters) { lappend options -parameter $parameter }
foreach folder $setting(includes) { lappend options -include $folder }
foreach define $setting(defines) { lappend options -define $define }
read_rtl -top $setting(top) {*}$options {*}$files

# Registers keep their RTL names and are never merged, so that the sign-off comparison with the
# RTL can pair them one by one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $setting(sdc_dir) $setting(sdc)

# SYNTHESIS
set effort [expr {$setting(effort) eq "" ? "high" : $setting(effort)}]
synthesize -effort $effort -stages $out/stages

# RESULTS
write_netlist $out/$setting(top).v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_check_types > $out/electrical.rpt

proc worst_slack {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack < $worst} { set worst $slack }
    }
    return [expr {$worst >= 1e29 ? "untimed" : [format %.3f $worst]}]
}

foreach clock [all_clocks] {
    set name [get_property $clock name]
    set ends [all_registers -clock $name -data_pins]
    report_checks -path_count 5 -to $ends > $out/paths_$name.rpt
    puts "synth.tcl: worst setup slack at $name registers [worst_slack $ends] ns"
}
report_checks -path_count 5 -to [all_outputs] > $out/paths_outputs.rpt
puts "synth.tcl: worst setup slack at outputs [worst_slack [all_outputs]] ns"
puts "synth.tcl: done in [expr {[clock seconds] - $started}] s"

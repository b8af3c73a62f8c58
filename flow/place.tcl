source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/3_scan_swap.odb
read_sdc $::env(SDC)
set_dont_use [split [string trim [read [open $::env(DONT_USE)]]] \n]
set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers

# PLACEMENT REGIONS
source $::env(LAYOUT_DIR)/4_1_regions.tcl
set block [ord::get_db_block]
set members [open $::env(LAYOUT_DIR)/4_1_lanes.txt]
set missing 0
while {[gets $members line] >= 0} {
  lassign [split $line " "] group name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  [$block findGroup $group] addInst $inst
}
close $members
foreach group [$block getGroups] {
  puts "regions: [$group getName] holds [llength [$group getInsts]] cells"
}
if {$missing > 0} {
  error "regions: $missing members not in the database"
}

# SRAM CAPTURE FLIP-FLOPS
# The flip-flop that each A_DOUT drives is put at its pin, in the two nearest rows clear of the
# halo, alternately by bit, and held there through global placement. Left to the placer they
# drift towards the crossbar and the read path loses its wire budget.
set scan_master [[ord::get_db] findMaster $scan_flop]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site_width [[$scan_master getSite] getWidth]
set row_height [[$scan_master getSite] getHeight]
set halo [expr {round($halo_pin_edge * $dbu)}]
set captures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  set bit 0
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {[$pin yMin] - [$outline yMin] < [$outline yMax] - [$pin yMax]} {
      set first [expr {([$outline yMin] - $halo - [$core yMin]) / $row_height - 1}]
      set row [expr {$first - $bit % 2}]
    } else {
      set first [expr {([$outline yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height}]
      set row [expr {$first + $bit % 2}]
    }
    incr bit
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$flop getMaster] ne $scan_master || [[$load getMTerm] getName] ne "D"} {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set x [expr {[$core xMin] + round(double($pin_x - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
      $flop setLocation $x [expr {[$core yMin] + $row * $row_height}]
      $flop setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $flop setPlacementStatus FIRM
      lappend captures $flop
    }
  }
}
puts "placed: [llength $captures] capture flip-flops at their SRAM pins"

# GLOBAL PLACEMENT
lassign $place_padding pad_left pad_right
keep_padding
global_placement {*}$place_options -density $place_density -pad_left $pad_left -pad_right $pad_right

# The legalizer treats a region as a fence and pushes other cells out of it, the buffers that
# repair adds later among them, so every group is dissolved once global placement has used
# it. The outlines stay for the reports. The channel cells are held where they stand, and soft
# blockages keep other cells out of the channels in the second global placement.
set held {}
set channel_blockages {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    if {[$region getRegionType] eq "EXCLUSIVE" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    $group removeInst $inst
  }
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $blockage setSoft
      lappend channel_blockages $blockage
    }
  }
  odb::dbGroup_destroy $group
}

# The regions have drawn the lanes together; a second global placement from where the cells
# stand, without them, shortens the wires that the regions stretched.
global_placement -incremental {*}$place_options -density $place_density -pad_left $pad_left -pad_right $pad_right
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

foreach flop $captures {
  $flop setPlacementStatus PLACED
}

# PORT BUFFERS
# Sign-off asks for a buffer at every port that switches. Repair would remove them again, so
# they are kept from it.
set before [cell_names]
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend port_buffers [$inst getName]
  }
}
# Ports held constant in functional mode (scan ports, test_mode) get theirs by hand.
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {core_clk fabric_clk}} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $port_buffers} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net]
    lappend port_buffers [get_full_name $buffer]
  }
}
puts "placed: [llength $port_buffers] port buffers"
set_dont_touch [get_cells $port_buffers]

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_design_area
report_worst_slack -max
report_tns
write_stage 4_place

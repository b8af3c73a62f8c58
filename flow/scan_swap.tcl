source [file join [file dirname [info script]] load.tcl]
read_db $::env(LAYOUT_DIR)/2_power_grid.odb

# FLIP-FLOPS TO SCAN FLIP-FLOPS
# The database cannot swap to a master with other pins, so every flip-flop is rebuilt under
# its own name. SCD stays open until the chains are stitched after global placement.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net scan_en"
}

set swapped [dict create]
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm CLK] eq "NULL"
      || [$master findMTerm GATE] ne "NULL" || $master eq $scan_master} {
    continue
  }
  if {[$master findMTerm SET_B] ne "NULL"} {
    error "scan swap: [$inst getName] ([$master getName]) has a set input"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK RESET_B Q VDD VSS} {
    if {[dict exists $nets $pin]} {
      [$scan findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan findITerm SCE] connect $scan_enable

  # The scan flip-flop has no Q_N, so an inverter from Q drives a used complement.
  if {[dict exists $nets Q_N]} {
    if {[dict exists $nets Q]} {
      set q_net [dict get $nets Q]
    } else {
      set q_net [odb::dbNet_create $block ${name}_q]
      [$scan findITerm Q] connect $q_net
    }
    set complement [odb::dbInst_create $block $inverter ${name}_qn]
    [$complement findITerm A] connect $q_net
    [$complement findITerm Y] connect [dict get $nets Q_N]
    incr inverted
  }
  dict incr swapped [$master getName]
}

dict for {master count} $swapped {
  puts "scan swap: $count $master to $scan_flop"
}
puts "scan swap: $inverted inverters for Q_N"
global_connect
write_stage 3_scan_swap

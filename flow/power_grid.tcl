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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_strap_width -pitch $m5_strap_pitch \
  -offset $m5_strap_offset -spacing $m5_strap_spacing -starts_with POWER
set core [$block getCoreArea]
set core_half_width [expr {([$core xMax] - [$core xMin]) / 2.0 / $dbu}]
set tm1_offset [expr {fmod($core_half_width - ($tm1_strap_width + $tm1_strap_spacing) / 2.0, $tm1_strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_offset -spacing $tm1_strap_spacing -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Each SRAM has its own Metal5 straps, which the core grid leaves out over it: VDD and VSS in
# turn, every sram_strap_pitch / 2, the first (VDD) centred sram_strap_offset from the pin edge.
# R0 macros have their pins on the south edge and MX macros on the north edge, so the MX grid
# is the mirror image of the R0 grid.
set sram_height [[[ord::get_db] findMaster $bank_master] getHeight]
set sram_height [expr {double($sram_height) / $dbu}]
set step [expr {$sram_strap_pitch / 2.0}]
set count [expr {int(($sram_height - $sram_strap_offset - $m5_strap_width / 2.0) / $step) + 1}]
set last [expr {$sram_strap_offset + ($count - 1) * $step}]
set mirror_offset [expr {$sram_height - $last}]
set mirror_first [expr {$count % 2 == 0 ? "GROUND" : "POWER"}]
puts [format "power grid: %d Metal5 straps over each SRAM, centres %.2f to %.2f um from the pin edge" \
  $count $sram_strap_offset $last]
set spacing [expr {$step - $m5_strap_width}]
foreach orient {R0 MX} offset [list $sram_strap_offset $mirror_offset] first [list POWER $mirror_first] {
  define_pdn_grid -name sram_$orient -macro -cells [list $bank_master $table_master] -orient $orient \
    -voltage_domains CORE
  add_pdn_stripe -grid sram_$orient -layer Metal5 -width $m5_strap_width -pitch $sram_strap_pitch \
    -offset $offset -spacing $spacing -starts_with $first
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

pdngen

# NO CORE STRAPS IN THE BANK COLUMNS
# Between the banks of a column the Metal5 core straps are taken out, with their vias to
# TopMetal1: the crossbar leaves the channels there on Metal5 and Metal3, and the cells of a
# channel are fed by their rails' via stacks to the TopMetal1 straps, like every other cell.
set columns {}
set macro_rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_rows [list [$box yMin] [$box yMax]]
  if {[regexp $bank_instances [string map {\\ {}} [$inst getName]]]} {
    set halo [expr {round($halo_other * $dbu)}]
    set key [$box xMin]
    if {![dict exists $columns $key]} {
      dict set columns $key [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin] [$box yMax]]
    }
    lassign [dict get $columns $key] x0 x1 y0 y1
    dict set columns $key [list $x0 $x1 [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
  }
}
proc over_macro {y0 y1} {
  foreach row $::macro_rows {
    lassign $row m0 m1
    if {$y0 < $m1 && $y1 > $m0} {
      return 1
    }
  }
  return 0
}
set strap_width [expr {round($m5_strap_width * $dbu)}]
set cut_straps 0
set cut_vias 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set removed {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} {
        continue
      }
      set bx0 [$box xMin]; set bx1 [$box xMax]; set by0 [$box yMin]; set by1 [$box yMax]
      # Only straps: the rails' via stacks to TopMetal1 have Metal5 pads of their own, and
      # they and their vias stay.
      if {$by1 - $by0 != $strap_width || $bx1 - $bx0 < 10 * $strap_width || [over_macro $by0 $by1]} {
        continue
      }
      set pieces [list [list $bx0 $bx1]]
      dict for {key column} $columns {
        lassign $column x0 x1 y0 y1
        if {$by0 < $y0 || $by1 > $y1} {
          continue
        }
        set next {}
        foreach piece $pieces {
          lassign $piece p0 p1
          if {$p1 <= $x0 || $p0 >= $x1} {
            lappend next $piece
            continue
          }
          lappend removed [list [expr {max($p0, $x0)}] $by0 [expr {min($p1, $x1)}] $by1]
          if {$p0 < $x0} { lappend next [list $p0 $x0] }
          if {$p1 > $x1} { lappend next [list $x1 $p1] }
        }
        set pieces $next
      }
      if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $bx0 $bx1]} {
        continue
      }
      set layer [$box getTechLayer]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr cut_straps
      foreach piece $pieces {
        lassign $piece p0 p1
        odb::dbSBox_create $swire $layer $p0 $by0 $p1 $by1 $shape
      }
    }
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set x [$box xCenter]; set y [$box yCenter]
      foreach area $removed {
        lassign $area x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          odb::dbSBox_destroy $box
          incr cut_vias
          break
        }
      }
    }
  }
}
puts "power grid: $cut_straps Metal5 core straps cut back in [dict size $columns] bank columns, $cut_vias vias taken out"

foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_stage 2_power_grid

# CORE CLOCK SPINE AND RIBS
# Sourced by the clock tree stage. A trunk runs down the middle of the span from the clock pin to
# a centre inverter level with the gap between the bank pairs. From there the spine splits north
# and south, and each half feeds two ribs: one through the pin channels of both columns and one
# through the north or south band. Each rib splits twice more across the core into 16 ends, and
# each end has one inverter for each of the two columns that it serves. Every way from the pin to
# a rib end has the same length and the same cells, and no tree wire runs along a bank column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inverter_master [[ord::get_db] findMaster $clock_tree_inverter]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_bottom [lindex [[lindex $rows 0] getOrigin] 1]
set row_last [expr {[llength $rows] - 1}]

# Placement blockages of the macros and their halos, so tree cells stay clear of them.
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_place {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x0 - 4000}] $y [expr {$x - $x0}]] [list [expr {$x1 + 4000}] $y [expr {$x1 - $x}]] \
        [list $x [expr {$y0 - 8000}] [expr {$y - $y0}]] [list $x [expr {$y1 + 8000}] [expr {$y1 - $y}]]]
      set best [lindex [lsort -integer -index 2 $moves] 0]
      return [lrange $best 0 1]
    }
  }
  return [list $x $y]
}

proc place_on_row {inst x y} {
  global core site_width row_height row_bottom row_last rows
  lassign [free_place $x $y] x y
  set row [expr {max(0, min($row_last, round(double($y - $row_bottom) / $row_height)))}]
  $inst setOrient [[lindex $rows $row] getOrient]
  $inst setLocation [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}] \
    [expr {$row_bottom + $row * $row_height}]
  $inst setPlacementStatus PLACED
}

proc tree_cell {name x y} {
  global block inverter_master
  set inst [odb::dbInst_create $block $inverter_master $name]
  place_on_row $inst $x $y
  return $inst
}

proc tree_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst net} {
  set output [expr {[[$inst getMaster] findMTerm X] ne "NULL" ? "X" : "Y"}]
  [$inst findITerm $output] connect $net
}

proc listen {inst net} {
  [$inst findITerm A] connect $net
}

set tree_cells {}
set tree_nets {}
set leaf_nets {}

# One tree inverter at (x, y) listening on a net, with a net of its own that it drives.
proc branch {name x y input} {
  global tree_cells tree_nets
  set inst [tree_cell $name $x $y]
  listen $inst $input
  set net [tree_net ${name}_net]
  drive $inst $net
  lappend tree_cells $inst
  lappend tree_nets $net
  return $net
}

# RIB HEIGHTS
# The channel ribs run through the middle of the two pin channels of the west column. The band
# ribs lie as far north and south of their midpoint as the north band allows below the macro in
# it, so both halves of the spine are alike.
set west_x [expr {[$core xMin] + 100 * $dbu}]
set column_boxes {}
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  if {$x0 <= $west_x && $x1 >= $west_x && $y0 > [$core yMin] + 200 * $dbu} {
    lappend column_boxes $box
  }
}
set column_boxes [lsort -integer -index 1 $column_boxes]
set gaps {}
for {set index 1} {$index < [llength $column_boxes]} {incr index} {
  set below [lindex $column_boxes [expr {$index - 1}] 3]
  set above [lindex $column_boxes $index 1]
  lappend gaps [list [expr {$above - $below}] [expr {($above + $below) / 2}]]
}
set channels [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 0 $gaps] 0 1] {lindex $gap 1}]]
if {[llength $channels] != 2} {
  error "clock tree: found [llength $channels] pin channels in the west column, expected 2"
}
lassign $channels channel_south channel_north
set centre_y [expr {($channel_south + $channel_north) / 2}]
set column_top [lindex $column_boxes end 3]

set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band_north [expr {([$core yMax] + $column_top) / 2}]
foreach box $blocked {
  lassign $box x0 y0 x1 y1
  if {$x0 < $centre_x + $clock_rib_span * $dbu && $x1 > $centre_x - $clock_rib_span * $dbu && $y0 > $column_top} {
    set band_north [expr {min($band_north, $y0 - $clock_rib_clearance * $dbu)}]
  }
}
set rib_offset [expr {$band_north - $centre_y}]
set ribs [list [expr {$centre_y - $rib_offset}] $channel_south $channel_north $band_north]
puts [format "clock tree: ribs at %s um, centre at %.2f um" \
  [join [lmap y $ribs {format %.2f [expr {double($y) / $dbu}]}] ", "] [expr {double($centre_y) / $dbu}]]

# TRUNK
# Six inverter levels from the pin to the rib ends keep the clock's sense.
set clock_net [$block findNet $clock_tree_port]
set pin_box [[$block findBTerm $clock_tree_port] getBBox]
set sinks [$clock_net getITerms]
set trunk [tree_cell clock_trunk [$pin_box xMin] [expr {[$core yMax] - $row_height}]]
listen $trunk $clock_net
set trunk_net [tree_net clock_trunk_net]
drive $trunk $trunk_net
lappend tree_cells $trunk
lappend tree_nets $trunk_net

# SPINE AND RIBS
# Every branch point has one inverter for each way out of it, side by side, so that no tree
# inverter drives wire in two directions. A stage of the top is the driver's resistance into
# the wire that it drives, which hardly depends on the wire's own resistance at these lengths.
# The centre level has an inverter for each half of the spine, the spine junctions one for each
# rib, the rib middles one for each half of the rib and the quarters one for each rib end. At a
# rib end two inverters side by side each drive the sinks of one column, through a tree that the
# tree builder makes below them: one inverter for both columns drove up to 0.24 pF and moved by
# up to 0.2 ns from global to detailed routes (R23 trial F1). The SRAM clock gates of a tile
# listen on a tap of their own from the quarter level, so that they are not balanced against the
# registers and keep their lead.
set column_width [expr {double([$core xMax] - [$core xMin]) / 8}]
proc column_x {index width} {
  global core
  return [expr {round([$core xMin] + ($index + 0.5) * $width)}]
}
set tile_nets {}
set sram_taps {}
foreach half {south north} pair {{0 1} {2 3}} {
  set junction_y [expr {([lindex $ribs [lindex $pair 0]] + [lindex $ribs [lindex $pair 1]]) / 2}]
  set half_net [branch clock_centre_$half $centre_x $centre_y $trunk_net]
  foreach rib $pair {
    set rib_y [lindex $ribs $rib]
    set feed_net [branch clock_spine_$rib $centre_x $junction_y $half_net]
    foreach side {0 1} {
      set quarter_x [column_x [expr {$side * 4 + 1.5}] $column_width]
      set side_net [branch clock_rib_${rib}_$side $centre_x $rib_y $feed_net]
      foreach pair_index {0 1} {
        set column [expr {$side * 4 + $pair_index * 2}]
        set leaf_x [column_x [expr {$column + 0.5}] $column_width]
        set quarter_net [branch clock_quarter_${rib}_${side}_$pair_index $quarter_x $rib_y $side_net]
        foreach tile_column [list $column [expr {$column + 1}]] half {0 1} {
          set leaf_net [branch clock_rib_${rib}_${side}_${pair_index}_$half $leaf_x $rib_y $quarter_net]
          dict set tile_nets $rib,$tile_column [list $leaf_net $quarter_net [column_x $tile_column $column_width] $rib_y]
          lappend leaf_nets $leaf_net
        }
      }
    }
  }
}

# Each sink belongs to the rib nearest in height and to the column it stands in.
proc tile_of {object} {
  global core ribs column_width
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(7, max(0, int(double($x - [$core xMin]) / $column_width)))}]
  set rib 0
  set nearest Inf
  foreach index {0 1 2 3} height $ribs {
    if {abs($y - $height) < $nearest} {
      set nearest [expr {abs($y - $height)}]
      set rib $index
    }
  }
  return $rib,$column
}

# CLOCK CELL COPIES
# A clock gate or inverter whose registers lie in several tiles is copied, one copy in each
# tile, so that no gated tree has to span the die. Each copy takes the inputs of the original.
set copies 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set output [expr {[$master findMTerm GCLK] ne "NULL" ? "GCLK" : ([$master findMTerm Y] ne "NULL" ? "Y" : "")}]
  if {$output eq ""} {
    continue
  }
  set gated_net [[$inst findITerm $output] getNet]
  set by_tile [dict create]
  foreach load [$gated_net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    dict lappend by_tile [tile_of $load] $load
  }
  set counts {}
  dict for {tile loads} $by_tile {
    lappend counts [list $tile [llength $loads]]
  }
  set tiles {}
  foreach entry [lsort -integer -decreasing -index 1 $counts] {
    lappend tiles [lindex $entry 0]
  }
  foreach tile $tiles {
    set loads [dict get $by_tile $tile]
    if {$tile eq [lindex $tiles 0]} {
      set copy $inst
    } else {
      set name "[$inst getName]_tile_[string map {, _} $tile]"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin [$inst getITerms] {
        set pin_name [[$pin getMTerm] getName]
        if {$pin_name eq $output || [$pin getNet] eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        [$copy findITerm $pin_name] connect [$pin getNet]
      }
      set copy_net [tree_net ${name}_net]
      [$copy findITerm $output] connect $copy_net
      foreach load $loads {
        $load disconnect
        $load connect $copy_net
      }
      lappend sinks [$copy findITerm [expr {$output eq "GCLK" ? "CLK" : "A"}]]
      incr copies
    }

    # Each gate stands at the middle of its own registers.
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set box [$load getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $loads]
    place_on_row $copy [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}
puts "clock tree: $copies copies of clock gates and inverters"

# SINKS TO TILES
# Registers, clock gates and clock inverters listen on the last rib level of their tile. An SRAM
# clock gate listens on the inverting SRAM tap of its tile, which the level above drives.
proc sram_gate {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] eq "NULL"} {
    return 0
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isOutputSignal] && [[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set moved 0
set sram_gates 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set tile [tile_of $inst]
  lassign [dict get $tile_nets $tile] leaf_net quarter_net tap_x tap_y
  $iterm disconnect
  if {[sram_gate $inst]} {
    if {![dict exists $sram_taps $tile]} {
      dict set sram_taps $tile [branch clock_tap_sram_[string map {, _} $tile] $tap_x $tap_y $quarter_net]
    }
    $iterm connect [dict get $sram_taps $tile]
    incr sram_gates
  } else {
    $iterm connect $leaf_net
  }
  incr moved
}
puts "clock tree: [llength $tree_cells] spine, rib and tap cells, $moved sinks on [llength $leaf_nets] rib ends,\
  $sram_gates SRAM clock gates on [dict size $sram_taps] SRAM taps"

set tree_net_names {}
foreach net $tree_nets {
  if {$net ni $leaf_nets} {
    lappend tree_net_names [$net getName]
  }
}

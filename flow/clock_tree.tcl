# CORE CLOCK TRUNK AND H-TREE
# Sourced by the clock tree stage. The trunk runs from the clock pin at the middle of the north
# edge to a root buffer at the centre of the core, and an H-tree of two levels takes it to one
# tap buffer in each of 4 x 4 tiles. Every sink of the clock pin moves to the tap of its tile,
# and the tree builder then builds each tile's tree below its tap.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $clock_tree_buffer]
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

proc tree_cell {name x y {kind inverter}} {
  global block buffer_master inverter_master core site_width row_height row_bottom row_last rows
  lassign [free_place $x $y] x y
  set inst [odb::dbInst_create $block [set ${kind}_master] $name]
  set row [expr {max(0, min($row_last, round(double($y - $row_bottom) / $row_height)))}]
  set column [expr {round(double($x - [$core xMin]) / $site_width)}]
  $inst setOrient [[lindex $rows $row] getOrient]
  $inst setLocation [expr {[$core xMin] + $column * $site_width}] [expr {$row_bottom + $row * $row_height}]
  $inst setPlacementStatus PLACED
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

# TRUNK
set clock_net [$block findNet $clock_tree_port]
set pin_box [[$block findBTerm $clock_tree_port] getBBox]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_y [expr {([$core yMax] - [$core yMin]) / 4}]
set eighth_x [expr {$quarter_x / 2}]
set eighth_y [expr {$quarter_y / 2}]
set sinks [$clock_net getITerms]

set trunk [tree_cell clock_trunk [$pin_box xMin] [expr {[$core yMax] - $row_height}]]
listen $trunk $clock_net
set trunk_net [tree_net clock_trunk_net]
drive $trunk $trunk_net

set root [tree_cell clock_root $centre_x $centre_y]
listen $root $trunk_net
set root_net [tree_net clock_root_net]
drive $root $root_net
set tree_cells [list $trunk $root]
set tree_nets [list $trunk_net $root_net]

# H-TREE
# The first level splits east and west, the second north and south, and each second-level
# buffer drives the four taps of its quadrant.
set taps {}
foreach side {-1 1} side_name {west east} {
  set level1 [tree_cell clock_h1_$side_name [expr {$centre_x + $side * $quarter_x}] $centre_y]
  listen $level1 $root_net
  set level1_net [tree_net clock_h1_${side_name}_net]
  drive $level1 $level1_net
  lappend tree_cells $level1
  lappend tree_nets $level1_net
  foreach half {-1 1} half_name {south north} {
    set x [expr {$centre_x + $side * $quarter_x}]
    set y [expr {$centre_y + $half * $quarter_y}]
    set level2 [tree_cell clock_h2_${side_name}_$half_name $x $y]
    listen $level2 $level1_net
    set level2_net [tree_net clock_h2_${side_name}_${half_name}_net]
    drive $level2 $level2_net
    lappend tree_cells $level2
    lappend tree_nets $level2_net
    foreach dx {-1 1} {
      foreach dy {-1 1} {
        set tap_x [expr {$x + $dx * $eighth_x}]
        set tap_y [expr {$y + $dy * $eighth_y}]
        set column [expr {int(double($tap_x - [$core xMin]) / $quarter_x)}]
        set row [expr {int(double($tap_y - [$core yMin]) / $quarter_y)}]
        set tile_taps {}
        foreach kind {register gate} offset {-1 1} {
          set tap [tree_cell clock_tap_${kind}_${row}_$column [expr {$tap_x + $offset * 20 * $site_width}] $tap_y buffer]
          listen $tap $level2_net
          set tap_net [tree_net clock_tap_${kind}_${row}_${column}_net]
          drive $tap $tap_net
          lappend tree_cells $tap
          lappend tile_taps $tap_net
        }
        dict set taps $row,$column $tile_taps
      }
    }
  }
}

proc tile_of {object} {
  global core quarter_x quarter_y
  set box [$object getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min(3, max(0, int(double($x - [$core xMin]) / $quarter_x)))}]
  set row [expr {min(3, max(0, int(double($y - [$core yMin]) / $quarter_y)))}]
  return $row,$column
}

# CLOCK CELL COPIES
# A clock gate or inverter whose registers lie in several tiles is copied, one copy in each
# tile, so that no gated tree has to span the die. Each copy takes the inputs of the original.
set gated_nets {}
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
  lappend gated_nets $gated_net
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
      lappend gated_nets $copy_net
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
    lassign [free_place [expr {$sum_x / $count}] [expr {$sum_y / $count}]] x y
    set row [expr {max(0, min($row_last, round(double($y - $row_bottom) / $row_height)))}]
    $copy setOrient [[lindex $rows $row] getOrient]
    $copy setLocation [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}] \
      [expr {$row_bottom + $row * $row_height}]
    $copy setPlacementStatus PLACED
  }
}
puts "clock tree: $copies copies of clock gates and inverters"

# SINKS TO TAPS
set moved 0
foreach iterm $sinks {
  lassign [dict get $taps [tile_of [$iterm getInst]]] register_tap gate_tap
  set tap_net [expr {[[$iterm getMTerm] getName] in {CLK GATE_N} && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL" ? $register_tap : $gate_tap}]
  $iterm disconnect
  $iterm connect $tap_net
  incr moved
}
puts "clock tree: [llength $tree_cells] trunk and H-tree buffers, $moved sinks on [dict size $taps] taps"

set tap_nets {}
dict for {tile tile_taps} $taps {
  foreach net $tile_taps {
    lappend tap_nets [$net getName]
  }
}
set tree_net_names {}
foreach net $tree_nets {
  lappend tree_net_names [$net getName]
}
set gated_net_names {}
foreach net $gated_nets {
  lappend gated_net_names [$net getName]
}

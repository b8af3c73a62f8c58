read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would cover the cells, so its wires and pins are left out of the drawing. The
# display settings cannot be changed without a window.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net isSpecial]} {
    foreach port [$net getBTerms] {
      foreach shape [$port getBPins] {
        odb::dbBPin_destroy $shape
      }
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)

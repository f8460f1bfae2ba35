# ==============================================================================
# picture.tcl : layout picture of a block stage
# ==============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)
read_def $::env(STAGE_IN)

# The M8/M9 mesh covers the whole die, so the supply wiring is dropped from
# this session's copy to show the tiles, the strip cells and the channels.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

save_image -resolution 0.5 $::env(STAGE_OUT)

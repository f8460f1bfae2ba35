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

save_image -resolution 0.5 $::env(STAGE_OUT)

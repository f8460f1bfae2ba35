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

# The M8/M9 mesh covers the whole die, so supplies are left out to show the
# tiles, the strip cells and the channels beneath.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false

save_image -resolution 0.5 $::env(STAGE_OUT)

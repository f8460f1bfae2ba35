# =============================================================================
# picture.tcl : layout picture from a stage DEF
# =============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)

save_image -width 1200 $::env(STAGE_OUT)

# =============================================================================
# picture.tcl : layout picture from a stage DEF
# =============================================================================

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
read_def $::env(STAGE_IN)

# The rails and straps would hide the cells
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(STAGE_OUT)

# =============================================================================
# gplace.tcl : first global placement, for wire length
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

global_placement -density $place_density

write_stage

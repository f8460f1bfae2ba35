# =============================================================================
# tplace.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

# Incremental, so that the port buffers and repair buffers are kept
global_placement -timing_driven -incremental -density $place_density

write_stage

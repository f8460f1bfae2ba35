# =============================================================================
# dplace.tcl : detailed placement and the placed timing report
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage
source [file join [file dirname [info script]] report.tcl]

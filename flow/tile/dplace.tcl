# =============================================================================
# dplace.tcl : detailed placement, setup repair and the placed timing report
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

detailed_placement

# Setup repair on the legal placement, then legal again
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage
source [file join [file dirname [info script]] report.tcl]

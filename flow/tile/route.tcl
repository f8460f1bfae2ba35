# =============================================================================
# route.tcl : detailed route of the tile
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

# Written before extraction, which drops the router's patches
write_stage

extract_corners
read_constraints $::env(TILE_SDC)
set report_parasitics_set 1
source [file join [file dirname [info script]] report.tcl]

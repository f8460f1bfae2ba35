# ==============================================================================
# route.tcl : detailed route of the block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

# Written before extraction, which drops the router's patches
write_stage

extract_corners
read_block_constraints $::env(BLOCK_SDC)
set report_parasitics "parasitics extracted"
source [file join [file dirname [info script]] report.tcl]

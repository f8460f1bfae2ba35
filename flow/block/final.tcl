# ==============================================================================
# final.tcl : fillers, supplies and the final database
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# Fillers only: decap cells placed after routing can break spacing to wires
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage
write_verilog -remove_cells [concat $::env(KIT_TAP_CELL) $fill_cells] $::env(STAGE_OUT).v

extract_corners
read_block_constraints $::env(BLOCK_SDC)
set report_parasitics "parasitics extracted"
source [file join [file dirname [info script]] report.tcl]

# ==============================================================================
# read.tcl : kit, macros, netlist and constraints of the block
# ==============================================================================

# ------------------------------------------------------------------------------
# Technology, cells and macros
# ------------------------------------------------------------------------------

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_lef $::env(TILE_LEF)

foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
if {$::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_verilog $::env(STAGE_IN)
link_design sculptor_tfe

read_sdc $::env(BLOCK_SDC)
source $::env(KIT_RC_TCL)

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the
# mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(KIT_DONT_USE)

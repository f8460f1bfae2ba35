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
set_dont_use $::env(KIT_DONT_USE)

# ==============================================================================
# load.tcl : libraries, a stage database and constraints of the block
# ==============================================================================

foreach lib $::env(KIT_LIBS) {
  read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
if {$::env(TILE_LIB) ne ""} {
  read_liberty $::env(TILE_LIB)
}

read_db $::env(STAGE_IN)
read_sdc $::env(BLOCK_SDC)
source $::env(KIT_RC_TCL)

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the
# mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(KIT_DONT_USE)
set_routing_layers -signal M2-M7 -clock M2-M7

proc write_stage {} {
  write_db  $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

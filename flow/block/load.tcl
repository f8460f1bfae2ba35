# ==============================================================================
# load.tcl : libraries, a stage database and constraints of the block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] .. stage.tcl]

# From the clock tree on, hold is repaired at the fast corner, so those
# stages read both corners. The SRAM has a typical view only, taken in both.
if {[info exists ::env(KIT_LIBS_FAST)]} {
  define_corners slow fast
  foreach lib [concat $::env(KIT_LIBS) $::env(SRAM_LIB) $::env(TILE_LIB)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(KIT_LIBS_FAST) $::env(SRAM_LIB) $::env(TILE_LIB_FAST)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
  }
  read_liberty $::env(SRAM_LIB)
  if {$::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
  }
}

read_db $::env(STAGE_IN)

# Port delays count from the mean arrival of the built tree
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_block_constraints $::env(BLOCK_SDC)
source $::env(KIT_RC_TCL)

# The kit gives M8 and M9 no resistance, which stops any drop analysis of the
# mesh. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $::env(KIT_DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers


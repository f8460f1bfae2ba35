# =============================================================================
# load.tcl : read libraries, a stage database and constraints
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)
read_sdc $::env(TILE_SDC)
source $::env(KIT_RC_TCL)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(KIT_DONT_USE)

proc write_stage {} {
    write_db  $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

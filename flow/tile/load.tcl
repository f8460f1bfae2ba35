# =============================================================================
# load.tcl : read libraries, a stage database and constraints
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. ports.tcl]
source [file join [file dirname [info script]] .. stage.tcl]

# From the clock tree on, hold is repaired at the fast corner, so those
# stages read both corners.
if {[info exists ::env(KIT_LIBS_FAST)]} {
    define_corners slow fast
    foreach lib $::env(KIT_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(KIT_LIBS_FAST) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(KIT_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(STAGE_IN)

# Port delays count from the mean arrival of the built tree
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints $::env(TILE_SDC)
source $::env(KIT_RC_TCL)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(KIT_DONT_USE)

# Setup is repaired with the port nets held, because each switching port
# keeps a buffer of its own.
proc repair_setup {} {
    set port_nets [get_nets -of_objects [get_ports *]]
    set_dont_touch $port_nets
    repair_timing -setup -setup_margin $::setup_margin
    unset_dont_touch $port_nets
}


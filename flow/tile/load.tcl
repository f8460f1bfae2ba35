# =============================================================================
# load.tcl : read libraries, a stage database and constraints
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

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
read_sdc $::env(TILE_SDC)
source $::env(KIT_RC_TCL)

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $::env(KIT_DONT_USE)

# An output delay counts from the reference register's early clock arrival
# in the router's timer, and from its late one in sign-off's, so the router
# reads the paths to the outputs about 40 ps worse. Those paths then make it
# take back each setup repair as a whole. Setup is therefore repaired first
# with them set aside and their cells held, and then once more with them in,
# which the timer keeps only where it gains. The port nets are held
# throughout, because each switching port keeps a buffer of its own.
proc repair_setup {} {
    set port_nets [get_nets -of_objects [get_ports *]]
    set_dont_touch $port_nets

    set output_cells {}
    foreach cell [get_fanin -to [all_outputs] -only_cells] {
        if {[get_full_name $cell] ne ""} {
            lappend output_cells $cell
        }
    }
    set_dont_touch $output_cells
    set_false_path -setup -to [all_outputs]
    repair_timing -setup -setup_margin $::setup_margin

    # Input delays count from that same early arrival, so the router reads
    # the paths from the inputs about 40 ps better than sign-off does
    # (vmate_in[24] at +38 ps here and -4 ps there). They are repaired once
    # more on their own, with that much more margin.
    set clock_pins [all_registers -clock_pins]
    set_false_path -setup -from $clock_pins
    repair_timing -setup -setup_margin [expr {$::setup_margin + 40}]
    unset_path_exceptions -setup -from $clock_pins
    unset_path_exceptions -setup -to [all_outputs]
    unset_dont_touch $output_cells

    repair_timing -setup -setup_margin $::setup_margin
    unset_dont_touch $port_nets
}

# extract_parasitics annotates the first corner only, so the wires reach the
# fast corner through a SPEF, as they do in sign-off.
proc extract_corners {} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
    if {[info exists ::env(KIT_LIBS_FAST)]} {
        write_spef $::env(STAGE_OUT).spef
        read_spef -corner slow $::env(STAGE_OUT).spef
        read_spef -corner fast $::env(STAGE_OUT).spef
    }
}

proc write_stage {} {
    write_db  $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

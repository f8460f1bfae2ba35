# =============================================================================
# ports.tcl : the block's output delays read as the sign-off timer reads them
# =============================================================================
# An output's -max delay counts from its reference register's clock arrival.
# The router's timer takes that register's early arrival and credits the clock
# path that the reference shares with the launching register; sign-off's takes
# the late arrival and no credit. At the tile the shared path is the tree's
# trunk, the same for every output (flow/ports.tcl). At the block the outputs
# launch from tile macros, whose clock leaves the strip's tree at the clock
# port, and from strip registers, which share the strip's tree down to a
# clock gate or further, so the credit differs from port to port. The router
# read block-25's pt_out[63] at +24.4 ps of setup where sign-off read
# +105.7 ps on the same layout.
#
# Each output -max delay is therefore moved by the reference's late less early
# arrival at the slow corner, less the credit on the port's own worst path.
# The -min delays stay: the router then reads an output's hold with the
# reference's late arrival, more strictly than sign-off, which is the margin
# that the hold repair keeps for the capturing unit's clock (specification,
# section 7). Input delays are read alike by both timers and stay.

source [file join [file dirname [info script]] .. ports.tcl]

proc reference_spread {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $pin] }
    if {![regexp {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text - clock early late]} {
        error "ports: no rising clock arrival read at $pin"
    }
    expr {$late - $early}
}

proc read_block_constraints {sdc} {
    read_sdc $sdc
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return
    }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]

    set file "$::env(STAGE_OUT).ports.sdc"
    write_sdc -digits 4 $file
    set in [open $file]
    set lines [split [read $in] \n]
    close $in
    file delete $file

    set credit {}
    foreach end [sta::find_timing_paths -path_delay max -to [all_outputs] -scene $scene \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        dict set credit [get_full_name [$end pin]] [sta::time_sta_ui [$end check_crpr]]
    }

    set moved 0
    set least {}
    set most {}
    foreach line $lines {
        if {![regexp {^set_output_delay ([-0-9.]+) (.* -max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\])$} \
                  $line - value rest pin port]} {
            continue
        }
        if {![info exists spread($pin)]} {
            # Before the tree a register's clock comes straight from the port
            # or a clock gate, and there is nothing to move yet
            set driver [port_reference_driver $pin]
            if {[regexp {^(BUF|INV)} $driver]} {
                set spread($pin) [reference_spread $pin $scene]
            } else {
                puts "ports: $pin is clocked by $driver, no tree yet, its output delays stay"
                set spread($pin) ""
            }
        }
        if {$spread($pin) eq ""} {
            continue
        }
        # An output that no path reaches keeps no credit
        set shift [expr {$spread($pin) - ([dict exists $credit $port] ? [dict get $credit $port] : 0.0)}]
        set rest [string map {" -add_delay" ""} $rest]
        eval [list set_output_delay [expr {$value - $shift}]] $rest
        incr moved
        if {$least eq "" || $shift < [lindex $least 0]} { set least [list $shift $port] }
        if {$most eq "" || $shift > [lindex $most 0]} { set most [list $shift $port] }
    }
    foreach pin [array names spread] {
        if {$spread($pin) eq ""} continue
        puts [format "ports: reference %s, late less early %.1f ps at %s" $pin $spread($pin) $scene]
    }
    if {$moved} {
        puts [format "ports: %d output -max delays earlier by %.1f ps (%s) to %.1f ps (%s)" \
                  $moved {*}$least {*}$most]
    }
}

# =============================================================================
# ports.tcl : output delays read as the sign-off timer reads them
# =============================================================================
# A port delay counts from its reference register's clock arrival. For an
# output's -max delay the router's timer takes that register's early arrival
# and credits the clock path that it shares with the launching register,
# where sign-off's takes the late arrival and no credit. The router therefore
# read every output path about 30 ps worse than sign-off at SS (tile-17:
# res_b_out[103] at -13.3 ps against +17.4 ps on the same parasitics). Each
# output -max delay is moved by the reference's late less early arrival at the
# slow corner, less the same spread where the tree's trunk ends. Input delays
# are read alike by both timers. For an output's -min delay the router takes
# the reference's late arrival less the credit, and sign-off's the early one,
# so the router reads output hold stricter by the spread of the reference's
# clock path below the trunk (seen at the block, flow/block/ports.tcl). The
# -min delays stay and keep that margin.

proc clock_trunk_end {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set pin $port
    while {$net ne "NULL"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            break
        }
        set output [$inst findITerm Y]
        set pin "[$inst getName]/Y"
        set net [$output getNet]
    }
    return $pin
}

proc clock_spread {pin scene} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports $pin]
    }
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $object }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
        error "ports: no clk arrival read at $pin"
    }
    expr {$late - $early}
}

proc port_reference_driver {pin} {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_property [get_cells -of_objects $driver] ref_name]
    }
    return port
}

proc read_constraints {sdc} {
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

    set moved 0
    foreach line $lines {
        if {![regexp {^set_output_delay ([-0-9.]+) (.* -max .*-reference_pin \[get_pins \{([^\}]+)\}\].*)$} \
                  $line - value rest pin]} {
            continue
        }
        if {![info exists credit]} {
            # Before the tree a register's clock comes straight from the port
            # or a clock gate, and there is nothing to move yet
            set driver [port_reference_driver $pin]
            if {![regexp {^(BUF|INV)} $driver]} {
                puts "ports: $pin is clocked by $driver, no tree yet, output delays stay"
                return
            }
            set trunk [clock_trunk_end clk]
            set credit [clock_spread $trunk $scene]
        }
        if {![info exists shift($pin)]} {
            set shift($pin) [expr {[clock_spread $pin $scene] - $credit}]
        }
        set rest [string map {" -add_delay" ""} $rest]
        eval [list set_output_delay [expr {$value - $shift($pin)}]] $rest
        incr moved
    }
    foreach pin [array names shift] {
        puts [format "ports: %d output -max delays %.1f ps earlier, from %s at %s (trunk end %s)" \
                  $moved $shift($pin) $pin $scene $trunk]
    }
}

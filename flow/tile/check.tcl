# =============================================================================
# check.tcl : constraints, supplies, pins and chains of a placed tile
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set block    [ord::get_db_block]
set failures {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Unconstrained endpoints, unclocked registers, missing port delays and the
# like. Objects that the SDC names and that do not exist are reported while
# it is read, and the make rule fails on those warnings in this log.
with_output_to_variable setup_text {check_setup -verbose}
puts $setup_text
foreach line [split $setup_text "\n"] {
    if {[string match "Warning: *" $line]} {
        lappend failures "constraints: [string range $line 9 end]"
    }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set die    [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] lies outside the die"
    }
}
puts "Macros: $macros"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_pins
            if {$open_pins <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
            }
        }
    }
}
if {$open_pins > 10} {
    lappend failures "[expr {$open_pins - 10}] more supply pins are open"
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "supply net $name is missing"
        continue
    }
    if {![llength [$net getSWires]]} {
        lappend failures "supply net $name has no grid"
    }
    if {![llength [$net getBTerms]]} {
        lappend failures "supply net $name has no pin"
    }
}

# -----------------------------------------------------------------------------
# Pin sides and layers
# -----------------------------------------------------------------------------
set dbu    [$block getDefUnits]
set sides {
    south M3 {bcast_a_in res_a_out}
    south M5 {res_a_fwd clk rst_n scan_en pos_x pos_y}
    north M3 {bcast_b_out res_b_out vmate_out}
    north M5 {bcast_b_in res_b_in vmate_in}
    west  M4 {pt_in hmate_w_in hmate_w_out scan_in}
    east  M4 {pt_out hmate_e_in hmate_e_out scan_out}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set bus [regsub {\[.*} [$bterm getName] {}]
    set side ""
    foreach {edge layer buses} $sides {
        if {$bus in $buses} {
            set side $edge
            set want $layer
        }
    }
    if {$side eq "" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box  [lindex [$bpin getBoxes] 0]
    set at [dict create \
        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
        west  [expr {[$box xMin] == [$die xMin]}] east  [expr {[$box xMax] == [$die xMax]}]]
    if {![dict get $at $side] || [[$box getTechLayer] getName] ne $want} {
        incr misplaced
        if {$misplaced <= 10} {
            lappend failures "pin [$bterm getName] is not on $want at the $side edge"
        }
    }
}
if {$misplaced > 10} {
    lappend failures "[expr {$misplaced - 10}] more pins are off their edge"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain runs from scan_in[k] through scan inputs and QN outputs to a
# lockup latch that drives scan_out[k], and every scan flop is on one chain.
# Port and repair buffers may stand between links.
proc chain_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc chain_ports {net} {
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $ports
}

set on_chain [dict create]
set chains [llength [get_ports {scan_in[*]}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {1} {
        set links [chain_links $net]
        if {[llength $links] != 1} {
            lappend failures "chain $chain has [llength $links] links after [$net getName]"
            break
        }
        set inst [lindex $links 0]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set end $inst
            break
        }
        if {[dict exists $on_chain [$inst getName]]} {
            lappend failures "chain $chain meets [$inst getName] twice"
            break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end eq ""} {
        lappend failures "chain $chain ends in no lockup latch"
    } elseif {"scan_out\[$chain\]" ni [chain_ports [[$end findITerm Q] getNet]]} {
        lappend failures "chain $chain does not reach scan_out\[$chain\]"
    }
    puts "Scan chain $chain: $length flops"
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts "Scan flops: $flops, on chains: [dict size $on_chain]"
if {[dict size $on_chain] != $flops} {
    lappend failures "[expr {$flops - [dict size $on_chain]}] scan flops are on no chain"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
if {[lindex [split $signal_layers -] end] ne "M6" || [lindex [split $clock_layers -] end] ne "M6"} {
    lappend failures "tile routing reaches above M6"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
write_verilog -remove_cells [list $::env(KIT_TAP_CELL)] $::env(STAGE_OUT).v

foreach failure $failures {
    puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CHECK PASS"

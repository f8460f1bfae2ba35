# =============================================================================
# check.tcl : constraints, macros and supplies of a placed tile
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

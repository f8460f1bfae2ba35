# =============================================================================
# eco.tcl : incremental repair of the routed tile
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------
extract_corners
read_constraints $::env(TILE_SDC)
set before [net_pins $block]

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Routes of the touched nets
# -----------------------------------------------------------------------------
# A net is touched when a pin joined or left it, or a cell on it was moved,
# resized or turned. Its wires go, and the router draws it again.
set after   [net_pins $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "ECO: [llength $locked] cells kept in place, $touched nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

write_stage

extract_corners
read_constraints $::env(TILE_SDC)
set report_parasitics_set 1
source [file join [file dirname [info script]] report.tcl]

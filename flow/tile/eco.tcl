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
puts "ECO: [recover_hold_cells $block $hold_margin] hold cells no longer needed on the routed wires"
repair_design
repair_setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Unchanged cells are locked, so that only new and resized cells move
set kept [place_changed_cells $block $masters]

# -----------------------------------------------------------------------------
# Routes of the touched nets
# -----------------------------------------------------------------------------
set touched [unroute_touched_nets $block $before]
puts "ECO: $kept cells kept in place, $touched nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

write_stage

extract_corners
read_constraints $::env(TILE_SDC)
set report_parasitics_set 1
source [file join [file dirname [info script]] report.tcl]

# =============================================================================
# groute.tcl : global route, antenna check and repair on the routes
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Repair on the routes
# -----------------------------------------------------------------------------
# Port delays from the mean clock arrival on the routed estimate
estimate_parasitics -global_routing
read_constraints $::env(TILE_SDC)
estimate_parasitics -global_routing

global_route -start_incremental
repair_design
repair_setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental

# ASAP7 has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

write_stage

estimate_parasitics -global_routing
read_constraints $::env(TILE_SDC)
estimate_parasitics -global_routing
set report_parasitics_set 1
source [file join [file dirname [info script]] report.tcl]

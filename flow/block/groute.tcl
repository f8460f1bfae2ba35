# ==============================================================================
# groute.tcl : global route, congestion and repair on the routes
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] regions.tcl]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The M7 keep-outs over the tiles stand in the database since the floorplan,
# so every block signal takes the channels.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
# A few gcell edges may stay a track over (33 in the first run on the taller
# strip). The route goes on, and the detailed router settles them.
global_route -allow_congestion -congestion_report_file $::env(STAGE_OUT).congestion.rpt -verbose

# ------------------------------------------------------------------------------
# Estimate on the routes
# ------------------------------------------------------------------------------

# Port delays from the mean clock arrival on the routed estimate
estimate_parasitics -global_routing
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -global_routing

# Tile clock pins as the routed tree stands
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} {
    with_output_to_variable text { report_arrival -scene slow -digits 1 u_tile_r${row}c${column}/clk }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
      error "groute: no clk arrival read at u_tile_r${row}c${column}/clk"
    }
    puts [format "groute: u_tile_r%dc%d clock pin at %.1f ps" $row $column [expr {($early + $late) / 2}]]
  }
}

# No repair on these estimates. The tile tree's long M6 and M7 nets can take
# wide detours through gcells that overflowed in the first routes, which the
# detailed router does not take: block-19 read u_tile_r3c0's clock pin 140 ps
# after its neighbors here, and block-16's repair put 9,176 hold buffers on
# such arrivals, which cost pt_in 154 ps of setup once routed. The clock-tree
# stage repairs on placement estimates, and the ECO on extracted wires.

# ASAP7 has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

write_stage

estimate_parasitics -global_routing
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -global_routing
set report_parasitics "parasitics estimated from global routes"
source [file join [file dirname [info script]] report.tcl]

# =============================================================================
# cts.tcl : clock tree, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

# -----------------------------------------------------------------------------
# Stage clock gates by region
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] clock_gates.tcl]
clone_clock_gates $clock_gate_cell $clock_gate_sinks
detailed_placement

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The platform's clock wire value is M2-like (51 ohm/um). The tree is routed
# on M4 to M6, so it is estimated as M5.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

source [file join [file dirname [info script]] scan_order.tcl]

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------
# The port delays count from the register nearest the mean clock arrival,
# which is found on the wires of the tree, so the constraints are read after
# the estimate.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $::env(TILE_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# -----------------------------------------------------------------------------
# Setup, then hold at the fast corner
# -----------------------------------------------------------------------------
repair_setup

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage
source [file join [file dirname [info script]] report.tcl]

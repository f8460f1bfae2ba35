# =============================================================================
# sculptor_tfe.toml : block sign-off configuration
# =============================================================================

include = "signoff/sculptor_tfe.limits.toml"
design  = "designs/sculptor_tfe.json"

# The layout's folder under build/, so that a second layout can be judged
# beside the first (-D layout=NAME)
[vars]
layout = "sculptor_tfe"

[files]
synth = "build/$layout/1_synth.v"
def   = "build/$layout/6_final.def"
gds   = "build/$layout/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/sculptor_tfe.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/sculptor_tfe.scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets outside the specification's
# -----------------------------------------------------------------------------

# The specification budgets no scan port. In shift they take 40% of the
# 10 ns period. In functional mode scan_in takes the result budget of 0.4 ns,
# and scan_out 0.2 ns, because each tile chain ends in a lockup latch that
# launches on the falling edge of clk.
[[timing.port]]
name       = "scan_in*"
modes      = ["scan_shift"]
input_ns   = [0.0, 4.0]

[[timing.port]]
name       = "scan_out*"
modes      = ["scan_shift"]
output_ns  = [0.0, 4.0]

[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_ns   = [0.0, 0.4]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_ns  = [0.0, 0.2]

# In shift every port keeps at least its functional budget, the smallest of
# which is 0.4 ns.
[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_ns   = [0.0, 0.4]
output_ns  = [0.0, 0.4]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit ships a typical view only, and a model whose ports differ from the LEF.
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["model/fakeregfile_128x64.sv"]

# The block's own copy of the tile's views and GDS, which its layout was built on
[[macro]]
name = "tfe_tile"
lef  = "build/sculptor_tfe/tile_views/tfe_tile.lef"
gds  = "build/sculptor_tfe/tile_views/tfe_tile.gds"
lib  = { slow = "build/sculptor_tfe/tile_views/tfe_tile_ss.lib", typical = "build/sculptor_tfe/tile_views/tfe_tile_tt.lib", fast = "build/sculptor_tfe/tile_views/tfe_tile_ff.lib" }

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "outside pins, each taken only by the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.update_toggle*"]
reason = "the ring's update toggle, taken into the core by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.aniso_limit*", "u_ring.deriv_mode*", "u_ring.lod_bias*", "u_ring.lod_min*", "u_ring.lod_max*"]
reason = "the settings vector changes only with a toggle edge, holds for at least one ring cycle after it and is copied through a clock gate that opens 2 clk cycles after the synchronized edge, and a snapshot at the core release that meets a change is replaced by that copy before any group is accepted"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Goals of release 1.2
# -----------------------------------------------------------------------------
# Power on the bench workload, each tile at its own run's figure (release 1.1:
# 421.8 mW)
[[goal]]
figure = "power_mw"
max = 380

# -----------------------------------------------------------------------------
# Goals of release 1.3
# -----------------------------------------------------------------------------
# Outline around the tile of release 1.3, near-square (release 1.2.1:
# 192,540 um2)
[[goal]]
figure = "die_area_um2"
max = 166000

# =============================================================================
# tfe_tile.toml : sign-off configuration of the tile
# =============================================================================

include = "signoff/tfe_tile.limits.toml"
design  = "designs/tfe_tile.json"

[files]
synth = "build/tfe_tile/1_synth.v"
def   = "build/tfe_tile/6_final.def"
gds   = "build/tfe_tile/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tfe_tile.func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/tfe_tile.scan_shift.sdc"]

# -----------------------------------------------------------------------------
# Partition budgets, as the constraints set them
# -----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.15]
output_ns = [0.097, 0.35]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
against   = "mean"

[[timing.port]]
name     = "bcast_b_in*"
input_ns = [-0.097, 0.32]

[[timing.port]]
name     = "res_b_in*"
input_ns = [-0.097, 0.17]

[[timing.port]]
name     = "vmate_in*"
input_ns = [-0.097, 0.32]

[[timing.port]]
name     = "hmate_w_in*"
input_ns = [-0.097, 0.32]

[[timing.port]]
name     = "hmate_e_in*"
input_ns = [-0.097, 0.32]

[[timing.port]]
name     = "pt_in*"
input_ns = [-0.097, 0.17]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.17]

[[timing.port]]
name      = "res_a_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name      = "res_b_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name      = "vmate_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name      = "hmate_w_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name      = "hmate_e_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name      = "pt_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name      = "bcast_b_out*"
output_ns = [0.0, 0.70]

[[timing.port]]
name      = "res_a_fwd*"
output_ns = [0.097, 0.68]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.35]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, so the next tile's chain captures half a cycle later"

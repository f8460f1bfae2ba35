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
output_ns = [0.034, 0.35]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5
against   = "mean"

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.80]

[[timing.port]]
name     = "bcast_b_in*"
input_ns = [0.0, 0.32]

[[timing.port]]
name     = "res_b_in*"
input_ns = [-0.034, 0.17]

[[timing.port]]
name     = "vmate_in*"
input_ns = [-0.034, 0.32]

[[timing.port]]
name     = "hmate_w_in*"
input_ns = [-0.034, 0.32]

[[timing.port]]
name     = "hmate_e_in*"
input_ns = [-0.034, 0.32]

# The pass-through splits its hold budget between the two tiles (review R12)
[[timing.port]]
name     = "pt_in*"
input_ns = [-0.022, 0.57]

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
output_ns = [-0.022, 0.75]

[[timing.port]]
name      = "bcast_b_out*"
output_ns = [0.0, 0.70]

[[timing.port]]
name      = "res_a_fwd*"
output_ns = [0.034, 0.68]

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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["hmate_e_in[48]", "hmate_e_in[49]", "hmate_e_in[50]", "hmate_e_in[51]", "hmate_e_in[52]", "hmate_e_in[53]",
          "hmate_e_in[54]", "hmate_e_in[55]", "hmate_e_in[56]", "hmate_e_in[57]", "hmate_e_in[58]", "hmate_e_in[59]",
          "hmate_e_in[60]", "hmate_e_in[61]", "hmate_e_in[62]", "hmate_e_in[63]", "hmate_e_in[64]", "hmate_e_in[65]",
          "hmate_e_in[66]", "hmate_e_in[67]", "hmate_e_in[68]", "hmate_e_in[69]", "hmate_e_in[70]", "hmate_e_in[71]",
          "hmate_e_in[72]", "hmate_e_in[73]", "hmate_e_in[74]", "hmate_e_in[75]", "hmate_e_in[76]", "hmate_e_in[77]",
          "hmate_e_in[78]", "hmate_e_in[79]", "hmate_e_in[80]", "hmate_e_in[81]", "hmate_e_in[82]", "hmate_e_in[83]",
          "hmate_e_in[84]", "hmate_e_in[85]", "hmate_e_in[86]", "hmate_e_in[87]", "hmate_e_in[88]", "hmate_e_in[89]",
          "hmate_e_in[90]", "hmate_e_in[91]", "hmate_e_in[92]", "hmate_e_in[93]", "hmate_e_in[94]", "hmate_e_in[95]"]
reason = "coarse y derivatives come from column 0 of the quad, which a tile with qx = 1 takes from its west mate and a tile with qx = 0 computes itself, so no tile reads the derivative half of hmate_e_in"

# -----------------------------------------------------------------------------
# Goals of release 1.2
# -----------------------------------------------------------------------------
# Power on the bench workload (release 1.1: 21.26 mW)
[[goal]]
figure = "power_mw"
max = 18.5

# -----------------------------------------------------------------------------
# Goals of release 1.3
# -----------------------------------------------------------------------------
# Outline at 58% starting utilization with the spare cells (release 1.2.1:
# 8,911 um2 at 47%)
[[goal]]
figure = "die_area_um2"
max = 7350

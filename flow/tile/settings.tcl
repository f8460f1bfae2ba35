# =============================================================================
# settings.tcl : tile floorplan, grid and placement settings
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Sized at 58% with the spares, and about 15 um wider than high, so that the
# block comes out square
set tile_core_w      91.044
set tile_core_h      75.6
set utilization_band {57.5 58.5}
# Die margin around the core. The supply straps end at the core, so the pin
# tracks at the die edges stay free.
set tile_margin      1.08
set tile_tap_cell    TAPCELL_ASAP7_75t_L
set tile_tap_pitch   25

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# B-edge pairs: output on M3, input on M5, one track apart. Each pair takes at
# least two M5 tracks, so a free track lies beside every input for the jog of
# the crossing net in the row channel.
set pin_out_layer    M3
set pin_in_layer     M5
set pin_pair_tracks  2
set pin_side_layer   M4

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width       0.018
set strap_m5_width   0.12
set strap_m5_spacing 0.072
set strap_m5_pitch   5.4
set strap_m5_offset  0.3
set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   5.4
set strap_m6_offset  0.513

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# M1 holds the cells' pins and the rails, so signals route on M2 to M6
set signal_layers    M2-M6
set clock_layers     M4-M6
set place_density    0.68

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Signoff holds the clock-pin slew at TT to 60 ps and the port registers to
# 30 ps of the mean arrival. The slew aim is read at SS, about a third slower.
# Behind a copied gate the span of its registers sets their arrival, and
# the slew aim bounds the span of a leaf. At 55 ps the tile without the late
# fields (47% full at the kept outline) clocked its result registers late,
# and the outputs missed setup by 10 ps at global route; 45 ps met it.
set clock_buffers      {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_max_skew     25
set clock_max_slew     45
# Stage gate copies: one a leaf of the tree, about 24 registers at the aim.
# Synthesis bars ICG* and RVT, so the gate is sized here. ICGx1 RVT took
# 35 ps at SS into the buffer behind it, ICGx2 LVT about 20 by its table. Gates
# that drive their registers alone (ICGx8DC) left the tree 19 ps of skew
# that it could not even out, and missed setup at the outputs.
set clock_gate_cell    ICGx2_ASAP7_75t_L
set clock_gate_sinks   24

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
set setup_margin        10
# Routing and extraction shift hold by a few ps at FF
set hold_margin         10
# The neighbor inputs need about 100 ps at FF each. The kit's hold buffers
# give about 29 ps (HB4) where BUFx2 gives 11, for 1.4 times the area, so
# hold repair may use them although the x*p* sizes are barred elsewhere.
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Share of each layer's tracks kept from the global router, for the detailed
# router's pin access and vias
set route_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

# -----------------------------------------------------------------------------
# Final
# -----------------------------------------------------------------------------
# Each flavor fills beside its own cells, so the implant layers stay whole
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
set spare_columns    6
set spare_rows       5

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
set scan_lockup_cell   DLLx1_ASAP7_75t_L
# Height of one stripe of a chain's snake, in um
set scan_stripe_height 2.16

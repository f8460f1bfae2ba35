# ==============================================================================
# settings.tcl : block clock tree, repair, routing and fill settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set scan_strip_chains  {16 17 18 19}
set scan_ring_chain    20
set scan_port_buffer   BUFx2_ASAP7_75t_L
# Height of one stripe of a chain's snake, in um
set scan_stripe_height 4.32

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Three rows of groups at a quarter, half and three quarters of the strip's
# height, clear of the broadcast driver rows along its edges
set spare_columns      15
set spare_rows         3

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The strip's rows are a fifth full, but at 0.55 the logic gathered round the
# SRAMs, and 2,087 nets had to cross the SRAM row, where only M6 runs east
# to west. A lower target spreads the logic along the strip.
set place_density     0.35
# Buffers of the tiles' reset tree and at the strip ends of the credit
# ports' channel wires
set feed_buffer       BUFx8_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Signoff holds the clock-pin slew at TT to 60 ps, and the port registers to
# 30 ps of the mean arrival. The slew aim is read at SS, about a third slower.
set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      30
set clock_max_slew      70
# The tiles' stage gates, as their flow sizes and copies them
set clock_gate_cell     ICGx2_ASAP7_75t_L
set clock_gate_sinks    24
# The tile tree's channel wires run up to 180 um on M6 and M7 beside signal
# tracks. With the ECO's hold margin at 5 ps, its router put the scan enable
# feed of u_tile_r0c0 on the M6 track next to that tile's clock wire for
# 50 um (five tracks away in block-40): 3.2 fF more on the net, the pin 7 ps
# later at FF, and the strip's launch registers 28.4 ps ahead of the tile's
# mean against flat timing's 25 ps bound (block-41). Twice the spacing on
# these wires keeps the next signal a track further away. The strip's own
# tree takes the same rule.
set clock_spacing       {M6:M7 *2}
# Last strip buffer of each column half, band buffer of each outer tile, and
# the buffer at each SRAM's clock pins
set clock_half_buffer   BUFx16f_ASAP7_75t_L
set clock_outer_buffer  BUFx12f_ASAP7_75t_L
set clock_sram_buffer   BUFx12f_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
set setup_margin        10
# The block's own hold at FF, plus the 4 to 6 ps that flat timing finds
# inside a tile over the tile alone
set hold_margin         15
# The ECO times extracted wires, so it keeps nothing in hand. With any margin
# at or above 0 the repair also pads endpoints that meet hold narrowly, for
# coupling and variation: 979 endpoints and 1,066 buffers at 5 ps in block-05,
# which took the pass-through into column 0 from -4 to -50 ps of setup.
# Sign-off's extraction then read one strip scan path 1.2 ps worse than the
# ECO did (block-24: -0.1 ps at FF), so the ECO kept 2 ps. In block-40 the
# shift from u_launch.g_copy[4].launch_valid into late_limit[2], an ungated
# leaf into a clock gate's leaf about 30 ps later at FF once reconvergence is
# credited, read +16.7 ps on the tree stage's placement estimates, so that
# stage's 15 ps repair passed it by; the ECO read +2.6 ps on the routed wires
# and left it, and sign-off read +0.96 ps, 1.6 ps below the ECO. The ECO
# therefore keeps 5 ps: in block-40 it read 9 endpoints between 2 and 5.5 ps,
# all in the strip, with setup 45 ps clear. Block-42: +4.7 ps in the flow.
set eco_hold_margin     5
# The ECO's slew repair keeps a tenth of each limit in hand, and adds no
# buffer weaker than BUFx3. Sign-off's timer read feed_r3c2_scan_en15645/A at
# 333 ps against the 320 ps limit at SS (block-26), where the ECO read 285 ps
# on the same wire: 234 um from a BUFx2, with 36.5 fF and 3.10 kohm in the
# flow's extraction and 37.6 fF and 3.11 kohm in sign-off's. A fifth in hand
# (block-28) left that net as it was and added 391 buffers elsewhere. With
# BUFx2 kept out of this repair, sign-off read 273.6 ps there (block-30).
set eco_slew_margin     10
set eco_weak_buffers    {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
# A broadcast driver that stands further than this from its tile pin is moved
# under the pin. Each late_mode inverter stood 15.7 to 24.3 um away, pulled by
# its register in the strip, and one net was routed at 24.3 um against the
# 20 um bound (block-39); no other driver stood more than 12.2 um away.
set eco_pin_reach       12
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M1 holds the cells' pins and rails, M8 and M9 the mesh
set signal_layers     M2-M7
set clock_layers      M4-M7
# Share of each layer's tracks kept from the global router, for the detailed
# router's pin access and vias
set route_adjustments {M2 0.05 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------
# Each flavor fills beside its own cells, so the implant layers stay whole
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

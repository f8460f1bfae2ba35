# ==============================================================================
# pdn.tcl : block power grid, M8/M9 mesh over tiles and strip
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Block grid : strip and edge bands, mesh over the die
# ------------------------------------------------------------------------------

# The block's supply pins are its M9 straps. The M7 straps are cut away over
# the channels with the rest of the strip grid, and over the tiles they sit on
# a layer that is closed to the block's signals anyway.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.120 -spacing 0.072 -pitch 2.700 -offset 0.300
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.608 -pitch 10.800 -offset 7.400
add_pdn_stripe -grid block -layer M8 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid block -layer M9 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.000

# The deck wants more cut spacing above M6 than the default via arrays give.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles : M7 and M8 straps between the M6 supply pins and the M9 mesh
# ------------------------------------------------------------------------------

# A stack of vias straight from an M6 pin to an M9 strap leaves M7 and M8
# pads as wide as the M9 strap (1.46 um), and the deck allows M7 no wider than
# 0.64 um (M7.W.2) and wants 45 nm between V6 cuts (V6.S.1-2-3). Over each tile
# its own grid draws M7 straps as narrow as the strip's and M8 straps under the
# mesh, and each pair of layers is joined with the cut pitches of the strip.

# Each tile grid carries a halo over half of every channel it faces, so the
# strip straps stay out of the channels and leave them to signals. The edge A
# side and the die-edge sides carry none, since cells stand there.
for {set row 0} {$row < 4} {incr row} {
  set mate [dict get {0 1 1 0 2 3 3 2} $row]
  for {set column 0} {$column < 4} {incr column} {
    lassign [tile_box $row $column] x0 y0 x1 y1
    set west 0
    set east 0
    if {$column > 0} { set west [expr {($x0 - [lindex [tile_box $row [expr {$column - 1}]] 2]) / 2.0}] }
    if {$column < 3} { set east [expr {([lindex [tile_box $row [expr {$column + 1}]] 0] - $x1) / 2.0}] }
    lassign [tile_box $mate $column] - mate_y0 - mate_y1
    set south [expr {$mate < $row ? 0 : ($y0 - $mate_y1) / 2.0}]
    set north [expr {$mate < $row ? ($mate_y0 - $y1) / 2.0 : 0}]

    # A mirrored tile's grid clears its halo on the side opposite to the one
    # that the row check reads (PDN-0008), so its channel halo emptied the
    # north edge band and the strip's first rows of every strap. Mirrored
    # tiles take no halo in y.
    if {[[$block findInst u_tile_r${row}c${column}] getOrient] eq "MX"} {
      set south 0
      set north 0
    }
    define_pdn_grid -name tile_r${row}c${column} -voltage_domains CORE -macro \
                    -instances u_tile_r${row}c${column} \
                    -halo [list $west $south $east $north]
    add_pdn_stripe  -grid tile_r${row}c${column} -layer M7 -width 0.544 -spacing 0.608 -pitch 10.800 -offset 7.400
    add_pdn_stripe  -grid tile_r${row}c${column} -layer M8 -width 1.600 -spacing 1.600 -pitch 10.800 -offset 2.000
    add_pdn_connect -grid tile_r${row}c${column} -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid tile_r${row}c${column} -layers {M7 M8} -cut_pitch 0.114
    add_pdn_connect -grid tile_r${row}c${column} -layers {M8 M9} -cut_pitch 0.114
  }
}

# ------------------------------------------------------------------------------
# SRAMs : M5 straps over the M4 supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
                -halo {0 0 0 0}
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.800 -offset 0.500
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every supply shape, the tile and SRAM pins among them, must join the mesh.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

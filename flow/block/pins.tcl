# ==============================================================================
# pins.tcl : block pins by interface and edge
# ==============================================================================

# Pins go on M4 and M6 at the east and west edges and on M5 and M7 at the
# north and south edges. Every region is taken from the placed tiles and strip
# (tile_box and the strip edges come from the floorplan).

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_full_name $port }
}

# ------------------------------------------------------------------------------
# West and east : strip interfaces
# ------------------------------------------------------------------------------

set strip_span "[format %.3f $strip_y0]-[format %.3f $strip_y1]"

set west_strip [concat \
  [port_names {clk ring_clk rst_n ring_rst_n scan_en}] \
  [port_names {grp_*}] \
  [port_names {ring_in_* ring_id*}] \
  [port_names {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20]}]]
set_io_pin_constraint -pin_names $west_strip -region left:$strip_span

set east_strip [concat \
  [port_names {cw_*}] \
  [port_names {ring_out_*}] \
  [port_names {scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]]
set_io_pin_constraint -pin_names $east_strip -region right:$strip_span

# ------------------------------------------------------------------------------
# West and east : pass-through and tile scan chains, by tile row
# ------------------------------------------------------------------------------

# Bits 64r to 64r+63 of the pass-through and chains 4r to 4r+3 enter and leave
# at the height of tile row r, beside the pins of its first and last tile.
for {set row 0} {$row < 4} {incr row} {
  lassign [tile_box $row 0] x0 y0 x1 y1
  set span "[format %.3f $y0]-[format %.3f $y1]"
  set west {}
  set east {}
  for {set bit [expr {64 * $row}]} {$bit < 64 * ($row + 1)} {incr bit} {
    lappend west pt_in\[$bit\]
    lappend east pt_out\[$bit\]
  }
  for {set chain [expr {4 * $row}]} {$chain < 4 * ($row + 1)} {incr chain} {
    lappend west scan_in\[$chain\]
    lappend east scan_out\[$chain\]
  }
  set_io_pin_constraint -pin_names $west -region left:$span
  set_io_pin_constraint -pin_names $east -region right:$span
}

# ------------------------------------------------------------------------------
# North and south : results over their quads, credits over the middle channel
# ------------------------------------------------------------------------------

lassign [tile_box 0 0] quad0_x0
lassign [tile_box 0 1] - - quad0_x1
lassign [tile_box 0 2] quad1_x0
lassign [tile_box 0 3] - - quad1_x1
set quad0_span "[format %.3f $quad0_x0]-[format %.3f $quad0_x1]"
set quad1_span "[format %.3f $quad1_x0]-[format %.3f $quad1_x1]"
set middle_span "[format %.3f [expr {$quad0_x1 - 20}]]-[format %.3f [expr {$quad1_x0 + 20}]]"

set_io_pin_constraint -pin_names [port_names {res_n0_*}] -region top:$quad0_span
set_io_pin_constraint -pin_names [port_names {res_n1_*}] -region top:$quad1_span
set_io_pin_constraint -pin_names [port_names {res_s0_*}] -region bottom:$quad0_span
set_io_pin_constraint -pin_names [port_names {res_s1_*}] -region bottom:$quad1_span

set_io_pin_constraint -pin_names [port_names {cred_n0 cred_n1 cred_open}] -region top:$middle_span
set_io_pin_constraint -pin_names [port_names {cred_s0 cred_s1}] -region bottom:$middle_span

# ------------------------------------------------------------------------------
# Slots beside the edge bands' M7 stubs
# ------------------------------------------------------------------------------

# The grid leaves short M7 supply stubs in the north and south edge bands that
# stop short of the die edge, so the pin placer takes the M7 slots beside
# them and the router then runs the pin's wire 8 nm from the stub (seven
# spacing violations in block-43). Slots within 0.2 um of such a stub stay
# free.
set dbu_pins [[ord::get_db_block] getDbUnitsPerMicron]
set die_pins [[ord::get_db_block] getDieArea]
set excludes {}
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
      set span "[format %.3f [expr {double([$box xMin]) / $dbu_pins - 0.2}]]-[format %.3f [expr {double([$box xMax]) / $dbu_pins + 0.2}]]"
      if {[$box yMin] - [$die_pins yMin] < 2 * $dbu_pins} { lappend excludes -exclude bottom:$span }
      if {[$die_pins yMax] - [$box yMax] < 2 * $dbu_pins} { lappend excludes -exclude top:$span }
    }
  }
}
puts "pins: [expr {[llength $excludes] / 2}] edge slots kept free beside M7 stubs"

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
           {*}$excludes

# ==============================================================================
# gplace.tcl : port buffers, strip region and first global placement
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

# Regions act as fences for the cells outside them. The driver region under
# each inner tile holds its launch registers, and the strip region holds all
# other strip logic, so that a register whose port is on the north or south
# edge stays with the rest of its logic. The edge bands stay open to the
# buffers of the ports beside the tiles (the one cell on a port's net), the
# ties and, later, clock buffers.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set strip_y0 [$die yMin]
set strip_y1 [$die yMax]
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_r([12])c} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[string match u_tile_r2c* [$inst getName]]} {
    set strip_y0 [expr {max($strip_y0, [$box yMax])}]
  } else {
    set strip_y1 [expr {min($strip_y1, [$box yMin])}]
  }
}

set strip [odb::dbRegion_create $block strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [$die xMin] $strip_y0 [$die xMax] $strip_y1

# The ports at the ends of the strip keep their buffers in the strip.
array set band_cell {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set pin_y [[$bterm getBBox] yMin]
  if {$pin_y >= $strip_y0 && $pin_y <= $strip_y1} continue
  set band_cell([[[lindex [$net getITerms] 0] getInst] getName]) 1
}

set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} continue
  if {[string match TIE* [[$inst getMaster] getName]] || [info exists band_cell([$inst getName])]} continue
  $strip addInst $inst
  incr held
}
puts "place: $held cells held in the strip"

# The core reset synchronizer drives every tile's rst_n and the strip's
# valid chains. Left to the placer it stood a quarter across the strip, and
# its path to the far corner tile ran 765 ps through repair buffers (block-18
# at the clock tree: -17.5 ps). It stands at the strip's centre, just above
# the SRAM row, so that every tile is about equally far.
set site_w [[lindex [$block getRows] 0] getSpacing]
set row_h  [[[lindex [$block getRows] 0] getSite] getHeight]
set sram_top $strip_y0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
}
set x [expr {(([$die xMin] + [$die xMax]) / 2 / $site_w) * $site_w}]
set y [expr {(($sram_top + $row_h - 1) / $row_h + 2) * $row_h}]
foreach name {u_core_reset_sync.stage1$_DFF_P_ u_core_reset_sync.sync_out$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "place: $name not found" }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr {$x + 4 * [[$inst getMaster] getWidth] / $site_w * $site_w}]
}
puts [format "place: core reset synchronizer at %.3f, %.3f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1

write_stage

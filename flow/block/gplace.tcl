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

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -pad_left 1 -pad_right 1

write_stage

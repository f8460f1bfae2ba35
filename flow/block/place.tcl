# ==============================================================================
# place.tcl : strip placement, design repair and setup report
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Port buffers and ties
# ------------------------------------------------------------------------------

buffer_ports

# Each tied input of an outer tile (bcast_a_in and the position straps) gets a
# tie cell of its own, placed beside the pin in the edge band.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $tie
}

# ------------------------------------------------------------------------------
# Strip logic
# ------------------------------------------------------------------------------

# The edge bands hold only port buffers (the one cell on a port's net), ties
# and, later, clock buffers. All other strip cells are held in the strip band, or a register whose port is on
# the north or south edge would be drawn into that edge band, far from the
# rest of its logic.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set strip_y0 0
set strip_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_r([12])c} [$inst getName]]} continue
  set box [$inst getBBox]
  if {[string match u_tile_r2c* [$inst getName]]} {
    set strip_y0 [expr {max($strip_y0, [$box yMax])}]
  } else {
    set strip_y1 [expr {min($strip_y1, [$box yMin])}]
  }
}

set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  lappend port_cells [[[lindex [$net getITerms] 0] getInst] getName]
}
set port_cells [lsort -unique $port_cells]

set region [odb::dbRegion_create $block strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 $strip_y0 [[$block getDieArea] xMax] $strip_y1
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} continue
  if {[string match TIE* [$master getName]]} continue
  if {[lsearch -sorted $port_cells [$inst getName]] >= 0} continue
  $region addInst $inst
  incr held
}
puts "place: $held strip cells held in the strip band"

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density 0.55 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

# scan_en is held by case analysis in both modes, so its buffer tree is asked for.
estimate_parasitics -placement
repair_design -case_ports

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -incremental -timing_driven -density 0.55 -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Clocks are ideal here: the tree is built in a later stage.
estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

write_stage

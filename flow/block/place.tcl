# ==============================================================================
# place.tcl : strip placement, design repair and setup report
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports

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
# Channel nets
# ------------------------------------------------------------------------------

# A net from a north or south edge band to the strip runs the length of a
# vertical channel, where no buffer can stand. It is given the low-resistance
# upper layers, which the estimate and the router then keep to.
set channel_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set y_min ""
  set y_max ""
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} continue
    set y [[$iterm getBBox] yMin]
    if {$y_min eq "" || $y < $y_min} { set y_min $y }
    if {$y_max eq "" || $y > $y_max} { set y_max $y }
  }
  if {$y_min ne "" && ($y_max - $y_min) > 60 * $dbu} { lappend channel_nets [$net getName] }
}
puts "place: [llength $channel_nets] nets run the length of a channel"
if {[llength $channel_nets]} {
  set_net_routing -layers M5-M7 [get_nets $channel_nets]
}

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

# The timing-driven pass moves cells after the first repair, so slew and load
# are repaired again on the final positions.
estimate_parasitics -placement
repair_design -case_ports

# ------------------------------------------------------------------------------
# Ties
# ------------------------------------------------------------------------------

# Every tied tile input (bcast_a_in of the outer tiles, the position straps
# and the mate inputs at the array's ends) gets a tie cell of its own, placed
# beside its pin once everything else stands.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0.5 $tie
}

# Regions act as fences for the cells outside them, so a tie whose pin is on
# the strip side of an inner tile joins the driver region under that tile.
set joined 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach load [$net getITerms] {
      if {![regexp {^u_tile_(r[12]c[0-3])$} [[$load getInst] getName] - tile]} continue
      set region [$block findRegion drivers_$tile]
      set box    [lindex [$region getBoundaries] 0]
      set pin_y  [[$load getBBox] yMin]
      if {$pin_y < [$box yMin] - $dbu || $pin_y > [$box yMax] + $dbu} continue
      $region addInst $inst
      incr joined
    }
  }
}
puts "place: $joined ties of inner tiles joined the driver regions"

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

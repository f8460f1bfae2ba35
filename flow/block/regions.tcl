# ==============================================================================
# regions.tcl : new cells joined to the strip and driver regions
# ==============================================================================

# Regions act as fences for the cells outside them, so a cell that a repair
# or the tree adds in the strip and belongs to no region would be pushed out
# of the strip by the next legalization. After each such step, a new cell that
# stands in a driver region joins it, and every other new cell in the strip
# joins the strip, as does one not placed yet and one placed in an edge band
# that shares a net with a pin in the strip. A new cell on the net of a port
# beside the tiles, a tie, a cell listed in band_cell and any other cell in an
# edge band stay free. A cell that joins the strip from an edge band is moved
# to its pins in the strip.

set block [ord::get_db_block]
set strip_box [lindex [[$block findRegion strip] getBoundaries] 0]
set strip_y0  [$strip_box yMin]
set strip_y1  [$strip_box yMax]

array set band_cell {}
array set known_cell {}
foreach inst [$block getInsts] {
  set known_cell([$inst getName]) 1
}

# Whether a cell shares a net with a pin in the strip
proc reaches_strip {inst} {
  global strip_y0 strip_y1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set y [[$other getBBox] yMin]
      if {$y >= $strip_y0 && $y <= $strip_y1} { return 1 }
    }
  }
  return 0
}

proc hold_new_cells {} {
  global band_cell known_cell strip_y0 strip_y1
  set block [ord::get_db_block]
  set strip [$block findRegion strip]
  set held  0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists known_cell($name)]} continue
    set known_cell($name) 1
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} continue
    if {[info exists band_cell($name)] || [string match TIE* [[$inst getMaster] getName]]} continue
    set on_band_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach bterm [$net getBTerms] {
        set pin_y [[$bterm getBBox] yMin]
        if {$pin_y < $strip_y0 || $pin_y > $strip_y1} { set on_band_port 1 }
      }
    }
    if {$on_band_port} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$inst isPlaced] && ($y < $strip_y0 || $y > $strip_y1) && ![reaches_strip $inst]} continue

    # A cell made at a driver in an edge band would be legalized to the
    # strip's nearest corner: the scan_en tree of block-07 hopped between
    # the four corners and left 98 pins over the slew limit. It goes to the
    # centre of its pins in the strip first.
    if {$y < $strip_y0 || $y > $strip_y1} {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          set pin [$other getBBox]
          if {[$pin yMin] < $strip_y0 || [$pin yMin] > $strip_y1} continue
          lappend xs [$pin xMin]
          lappend ys [$pin yMin]
        }
      }
      if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $inst setLocation $x $y
      }
    }
    set home $strip
    foreach region [$block getRegions] {
      if {![string match drivers_* [$region getName]]} continue
      set area [lindex [$region getBoundaries] 0]
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        set home $region
      }
    }
    $home addInst $inst
    incr held
  }
  return $held
}

# ==============================================================================
# place.tcl : timing-driven placement, design repair and setup
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

source [file join [file dirname [info script]] regions.tcl]

set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

set strip  [$block findRegion strip]

# The port buffers of the edge bands, each the one cell on its port's net
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set pin_y [[$bterm getBBox] yMin]
  if {$pin_y >= $strip_y0 && $pin_y <= $strip_y1} continue
  set band_cell([[[lindex [$net getITerms] 0] getInst] getName]) 1
}

# ------------------------------------------------------------------------------
# Tile-to-tile nets
# ------------------------------------------------------------------------------

# A net from tile to tile crosses a channel, where no cell stands, and the
# receiving tile holds its own hold padding. Repairs had put 1,670 buffers on
# nets at tile pins, legalized outside the channels, while flat timing found
# 100 ps of hold to spare on every tile-to-tile group. These nets are held.
set tile_to_tile {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set tiles 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tfe_tile"} { incr tiles } else { incr others }
  }
  if {$tiles >= 2 && $others == 0 && [llength [$net getBTerms]] == 0} { lappend tile_to_tile [$net getName] }
}
set_dont_touch [get_nets $tile_to_tile]
puts "place: [llength $tile_to_tile] tile-to-tile nets held"

# ------------------------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------------------------

# A port beside the tiles has a channel between it and the strip. Its buffer
# is put beside the pin, legalized and locked there, and the port's net is
# kept from repair, so that the channel wire starts at the buffer's output
# and is not led back and forth through the channel. The buffer may still be
# resized.
set site   [[lindex [$block getRows] 0] getSite]
set row_h  [expr {double([$site getHeight]) / $dbu}]
set site_w [expr {double([$site getWidth]) / $dbu}]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set pinned {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![info exists band_cell([$inst getName])]} continue
  set pin [$bterm getBBox]
  set x [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}]
  set y [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
  set x [expr {min(max($x, $die_x0 + 2 * $site_w), $die_x1 - 12 * $site_w)}]
  set y [expr {min(max($y, $die_y0 + $row_h), $die_y1 - 2 * $row_h)}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lappend pinned $inst
  set_dont_touch [get_nets [$net getName]]
}
detailed_placement
foreach inst $pinned { $inst setPlacementStatus LOCKED }
puts "place: [llength $pinned] port buffers locked beside their pins"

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
puts "place: [hold_new_cells] new cells held in their regions"

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ------------------------------------------------------------------------------
# Outer tile feeds
# ------------------------------------------------------------------------------

# The reset and scan enable of an outer tile reach it through a channel, where
# no buffer can stand, and enter at its edge A beside the die edge. Each gets
# a buffer of its own in the edge band right at the pin, after the timing-driven
# pass so that it stays there, and the channel wire ends in one buffer input.
# An inner tile's pins get one in the strip alike, since its shared nets ran
# up to 104 um along the strip's edge.
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_r([0-3])c([0-3])$} [$inst getName] - row column]} continue
  set box [$inst getBBox]
  foreach pin {rst_n scan_en} {
    set pin_box [[$inst findITerm $pin] getBBox]
    set x [expr {floor(double([$pin_box xMin]) / $dbu / $site_w) * $site_w}]
    if {$row % 2 == 0} {
      set y [expr {ceil(double([$box yMax]) / $dbu / $row_h + 1) * $row_h}]
    } else {
      set y [expr {floor(double([$box yMin]) / $dbu / $row_h - 2) * $row_h}]
    }
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
                              -load_pins [get_pins [$inst getName]/$pin] \
                              -location [list $x $y] \
                              -buffer_name feed_r${row}c${column}_$pin \
                              -net_name feed_r${row}c${column}_$pin]
    set buffer [$block findInst [get_full_name $buffer]]
    set_dont_touch [get_cells [$buffer getName]]
    # insert_buffer appends a number to the net name that it is given, so the
    # feed net is found at the buffer's output.
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
    if {$row == 1 || $row == 2} {
      $strip addInst $buffer
    } else {
      set band_cell([$buffer getName]) 1
    }
  }
}

# ------------------------------------------------------------------------------
# Strip ports on the north and south edges
# ------------------------------------------------------------------------------

# The credit ports stand over the centre channel, and their nets run the
# channel's length to the strip. Repairs put their buffers along the wire,
# and legalization moved them all to the channel's ends, where they stood in
# a row: cred_n1 reached u_credits.grp_ready through 14 buffers, 481 ps for
# 240 um, and missed setup by 6 ps at the ECO (block-48). Each such port gets
# a buffer of its own at the channel's mouth in the strip, and the channel
# wire between it and the port buffer is held.
proc strip_side {inst} {
  global strip_y0 strip_y1
  set y [[$inst getBBox] yMin]
  expr {$y >= $strip_y0 && $y <= $strip_y1}
}

# Whether a net reaches a cell in the strip other than a buffer, through
# the buffers that the first repair put on it
proc strip_end {net from} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $from} continue
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]] && ![$inst isDoNotTouch]} {
        set output [expr {[$iterm isInputSignal] ? "Y" : "A"}]
        set next [list [[$inst findITerm $output] getNet] $inst]
      } elseif {[strip_side $inst]} {
        return 1
      }
    }
    if {$next eq ""} { return 0 }
    lassign $next net from
  }
  return 0
}

set channel_x [expr {double([[[$block findInst u_tile_r1c1] getBBox] xMax] + [[[$block findInst u_tile_r1c2] getBBox] xMin]) / 2 / $dbu}]
set mouth_feeds 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set pin_y [[$bterm getBBox] yMin]
  if {$pin_y > [$die yMin] && [[$bterm getBBox] yMax] < [$die yMax]} continue
  set port_buffer [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$port_buffer getMaster] getName]]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [[$port_buffer findITerm Y] getNet]
    set loads [lmap iterm [$inner getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  } else {
    set inner [[$port_buffer findITerm A] getNet]
    set loads [list [$port_buffer findITerm A]]
  }
  if {![strip_end $inner $port_buffer]} continue
  set north [expr {$pin_y > ([$die yMin] + [$die yMax]) / 2}]
  set y [expr {$north ? double($strip_y1) / $dbu - 3 * $row_h : double($strip_y0) / $dbu + 2 * $row_h}]
  set name mouth_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set buffer [insert_buffer -buffer_cell $feed_buffer \
                            -load_pins [get_pins [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]] \
                            -location [list [expr {floor($channel_x / $site_w) * $site_w}] [expr {floor($y / $row_h) * $row_h}]] \
                            -buffer_name $name -net_name ${name}_net]
  set buffer [$block findInst [get_full_name $buffer]]
  $strip addInst $buffer
  set_dont_touch [get_cells [$buffer getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set_dont_touch [get_nets [$inner getName]]
  } else {
    set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
  }
  incr mouth_feeds
}
puts "place: $mouth_feeds north and south strip ports buffered at the centre channel's mouth"

# ------------------------------------------------------------------------------
# Tile reset tree
# ------------------------------------------------------------------------------

# The tiles' reset feeds hang on a tree of their own, laid out as the tile
# clock tree is: a root at the reset's source, one buffer for the western and
# one for the eastern pair of columns, and a buffer for each column half at
# the mouth of the channel west of its column, which drives the half's two
# feeds. Left to the repairs, the net to the north-east outer tile once took a
# 67 fF wire from a BUFx3 and a chain of 20 one-load buffers in the strip in
# front of it, 39 ps short at placement and 34 ps after the ECO (block-44),
# where another placement of the same netlist had met it by 168 ps.
proc reset_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} { return $net }
    set net [[$inst findITerm A] getNet]
  }
}

proc reset_buffer {name x y input} {
  global block dbu site_w row_h strip
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::feed_buffer] $name]
  $inst setLocation [expr {round(floor($x / $site_w) * $site_w * $dbu)}] [expr {round(floor($y / $row_h) * $row_h * $dbu)}]
  $inst setPlacementStatus PLACED
  $strip addInst $inst
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  lappend ::reset_tree $inst $output
  return $output
}

# insert_buffer numbered the feeds' names
set reset_tree {}
set row_h [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set source ""
foreach inst [$block getInsts] {
  if {![regexp {^feed_r([0-3])c([0-3])_rst_n\d*$} [$inst getName] - row column]} continue
  set reset_feed(r${row}c$column) $inst
  set feed_source [reset_source [[$inst findITerm A] getNet]]
  if {$source eq ""} { set source $feed_source }
  if {$feed_source ne $source} { error "place: [$inst getName] is not fed from [$source getName]" }
}
set source_box [[$source getFirstOutput] getBBox]
set strip_mid  [expr {double($strip_y0 + $strip_y1) / 2 / $dbu}]
set root [reset_buffer reset_tile_root [expr {double([$source_box xMin]) / $dbu}] \
            [expr {double([$source_box yMin]) / $dbu}] $source]

set mouth {}
for {set column 0} {$column < 4} {incr column} {
  set x0 [expr {double([[[$block findInst u_tile_r1c$column] getBBox] xMin]) / $dbu}]
  set left [expr {$column == 0 ? double([$die xMin]) / $dbu
                               : double([[[$block findInst u_tile_r1c[expr {$column - 1}]] getBBox] xMax]) / $dbu}]
  lappend mouth [expr {max(($left + $x0) / 2, double([$die xMin]) / $dbu + 2 * $site_w)}]
}
set reset_feeds 0
foreach {side columns} {west {0 1} east {2 3}} {
  set x [expr {([lindex $mouth [lindex $columns 0]] + [lindex $mouth [lindex $columns 1]]) / 2}]
  set pair [reset_buffer reset_tile_$side $x $strip_mid $root]
  foreach column $columns {
    foreach {half inner outer y} [list n 1 0 [expr {double($strip_y1) / $dbu - 3 * $row_h}] \
                                       s 2 3 [expr {double($strip_y0) / $dbu + 2 * $row_h}]] {
      set net [reset_buffer reset_half_${half}c$column [lindex $mouth $column] $y $pair]
      foreach row [list $inner $outer] {
        set feed $reset_feed(r${row}c$column)
        $feed setDoNotTouch 0
        [$feed findITerm A] disconnect
        [$feed findITerm A] connect $net
        $feed setDoNotTouch 1
        incr reset_feeds
      }
    }
  }
}
if {$reset_feeds != 16} { error "place: $reset_feeds tile reset feeds on the tree, 16 expected" }
foreach {inst net} $reset_tree {
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
}
puts "place: tile reset tree from [$source getName] to $reset_feeds feeds"

# The timing-driven pass moves cells after the first repair, so slew and load
# are repaired again on the final positions.
estimate_parasitics -placement
repair_design -case_ports
puts "place: [hold_new_cells] new cells held in their regions"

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
# the strip side of an inner tile joins the driver region under that tile,
# and a tie of a strip cell or SRAM joins the strip. Left out, the SRAMs'
# write-mask ties stood in the north edge band, and their 448 nets crossed
# the tiles.
set joined 0
set strip_ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst getRegion] ne "NULL"} continue
  set home ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach load [$net getITerms] {
      if {[$load getInst] eq $inst} continue
      set pin_y [[$load getBBox] yMin]
      if {[regexp {^u_tile_(r[12]c[0-3])$} [[$load getInst] getName] - tile]} {
        set region [$block findRegion drivers_$tile]
        set box    [lindex [$region getBoundaries] 0]
        if {$pin_y < [$box yMin] - $dbu || $pin_y > [$box yMax] + $dbu} continue
        set home $region
      } elseif {![[[$load getInst] getMaster] isBlock] || [[[$load getInst] getMaster] getName] ne "tfe_tile"} {
        if {$home eq "" && $pin_y >= $strip_y0 && $pin_y <= $strip_y1} { set home $strip }
      }
    }
  }
  if {$home eq ""} continue
  $home addInst $inst
  if {$home eq $strip} { incr strip_ties } else { incr joined }
}
puts "place: $joined ties of inner tiles joined the driver regions, $strip_ties the strip"
puts "place: [hold_new_cells] new cells held in their regions"

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The repairs before and during the timing-driven pass leave chains of small
# buffers on nets that have since moved (up to twenty in a row, 300 ps, on the
# credit inputs). All buffers but the ones held by hand are taken out and the
# nets are repaired once more on the legal placement, then sized and buffered
# for setup, logic and pins kept.
#
# remove_buffers takes every buffer not under dont_touch, the port buffers of
# the strip's own ports among them (eight ports were left without one), so
# each port's buffer is held for it.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
remove_buffers
unset_dont_touch [get_cells $port_buffers]
puts "place: [llength $port_buffers] port buffers kept through remove_buffers"
estimate_parasitics -placement
repair_design -case_ports
puts "place: [hold_new_cells] new cells held in their regions"
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
puts "place: [hold_new_cells] new cells held in their regions"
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

# ==============================================================================
# cts.tcl : clock trees of tiles, strip and ring, then repair
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] regions.tcl]

set dbu    [$block getDbUnitsPerMicron]
set site   [[lindex [$block getRows] 0] getSite]
set row_h  [expr {double([$site getHeight]) / $dbu}]
set site_w [expr {double([$site getWidth]) / $dbu}]
set clock_net [[$block findBTerm clk] getNet]

# ------------------------------------------------------------------------------
# Tile and SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would balance the strip's registers against the tiles'
# insertion delays as it estimates them behind long channel wires, and put
# the SRAMs on one tree with the tiles. So the tree is built for the strip's
# registers and gates alone. The tiles get a tree of their own below, and the
# SRAM clock pins hang on the register tree once it stands.
set sram_clock_pins {}
set tile_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    set pins {rclk wclk}
  } elseif {$master eq "tfe_tile"} {
    set pins {clk}
  } else {
    continue
  }
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $clock_net} { error "cts: [$inst getName]/$pin is not on clk" }
    $iterm disconnect
    if {$master eq "tfe_tile"} { lappend tile_clock_pins $iterm } else { lappend sram_clock_pins $iterm }
  }
}
puts "cts: [llength $tile_clock_pins] tile and [llength $sram_clock_pins] SRAM clock pins taken off clk"

# ------------------------------------------------------------------------------
# Strip clock gates
# ------------------------------------------------------------------------------

# The tiles' stage gates are sized to $clock_gate_cell in their own flow. The
# strip's take the same cell, so that its tree and the tiles' scale alike
# from SS to FF and one alignment serves both corners.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "cts: $gates strip clock gates sized to $clock_gate_cell"

# Each strip gate is copied per group of nearby registers, as the tile's are.
# Alone, the copies took the strip's register paths from 3,129 hold cells to
# 1,983, but its scan paths from 1,991 to 3,061, so the chains are ordered by
# leaf once the tree stands.
source [file join [file dirname [info script]] .. tile clock_gates.tcl]
clone_clock_gates $clock_gate_cell $clock_gate_sinks
puts "cts: [hold_new_cells] new cells held in their regions"
detailed_placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
                     -max_skew $clock_max_skew -max_slew $clock_max_slew
puts "cts: [hold_new_cells] new cells held in their regions"
source [file join [file dirname [info script]] scan_order.tcl]

# ------------------------------------------------------------------------------
# Tile tree
# ------------------------------------------------------------------------------

# A buffer at the clk pin drives a trunk along the middle of the strip to a
# buffer at its centre, which feeds one buffer for the western and one for the
# eastern pair of columns. Each of these drives the last strip buffers of its
# four column halves, all about as far away.
#
# Both tiles of a column half hang on one strip buffer, so that little of
# their clock paths is not common. It stands in the strip at the mouth of the
# vertical channel beside the column (the edge band for the outer columns).
# It drives a leaf buffer at the inner tile's clock pin along the strip's
# edge, and one at the outer tile's pin through the channel and the die-edge
# band. The channel wires are kept on M6 and M7.
set die    [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set strip_mid [expr {double($strip_y0 + $strip_y1) / 2 / $dbu}]
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set tile_cells {}

proc clock_buffer {name master x y input} {
  global block dbu site_w row_h tile_cells
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x [expr {round(floor($x / $site_w) * $site_w * $dbu)}]
  set y [expr {round(floor($y / $row_h) * $row_h * $dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $output
  lappend tile_cells $name
  return $output
}

proc tile_box_um {name} {
  global block dbu
  set box [[$block findInst $name] getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

# Each tile's own last buffer stands beside its clock pin, so that no net on
# a tile pin runs over 20 um.
proc clock_pin_x {name} {
  global block dbu
  set box [[[$block findInst $name] findITerm clk] getBBox]
  expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}
}

set trunk  [clock_buffer clk_tile_root $clock_root_buffer \
              [expr {double([$clock_pin xMax]) / $dbu + 2}] [expr {double([$clock_pin yMin]) / $dbu}] $clock_net]

# Channel mouths: every column's half buffers stand at the mouth of the
# channel west of it, column 0's in the west edge band, so that each channel
# carries the nets of one column. With columns 2 and 3 at the mouths east of
# them, column 3's nets found no M7 track in the east edge band and ran up the
# channel west of it, 55 um longer, and its pins came 40 to 55 ps after column
# 0's on the routed block (census 01).
set mouth {}
for {set column 0} {$column < 4} {incr column} {
  lassign [tile_box_um u_tile_r1c$column] x0 - - -
  set left [expr {$column == 0 ? $die_x0 : [lindex [tile_box_um u_tile_r1c[expr {$column - 1}]] 2]}]
  lappend mouth [expr {max(($left + $x0) / 2, $die_x0 + 2 * $site_w)}]
}

# The centre buffer stands midway between the two pair buffers, which stand
# midway between the mouths of their columns.
set pair_x {}
foreach columns {{0 1} {2 3}} {
  lappend pair_x [expr {([lindex $mouth [lindex $columns 0]] + [lindex $mouth [lindex $columns 1]]) / 2}]
}
set centre [clock_buffer clk_tile_centre $clock_root_buffer [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] $strip_mid $trunk]

foreach {side columns} {west {0 1} east {2 3}} {
  set x [expr {([lindex $mouth [lindex $columns 0]] + [lindex $mouth [lindex $columns 1]]) / 2}]
  set pair [clock_buffer clk_tile_$side $clock_root_buffer $x $strip_mid $centre]
  foreach column $columns {
    foreach {half inner outer} {n 1 0 s 2 3} {
      lassign [tile_box_um u_tile_r${inner}c$column] - y0 - y1
      set y [expr {$half eq "n" ? $y0 - 2 * $row_h : $y1 + $row_h}]
      set last [clock_buffer clk_half_${half}c$column $clock_half_buffer [lindex $mouth $column] $y $pair]
      set pin_x [clock_pin_x u_tile_r${inner}c$column]
      set leaf [clock_buffer clk_inner_r${inner}c$column $clock_outer_buffer $pin_x $y $last]
      [[$block findInst u_tile_r${inner}c$column] findITerm clk] connect $leaf

      lassign [tile_box_um u_tile_r${outer}c$column] - y0 - y1
      set y [expr {$half eq "n" ? $y1 + $row_h : $y0 - 2 * $row_h}]
      set pin_x [clock_pin_x u_tile_r${outer}c$column]
      set feed [clock_buffer clk_outer_r${outer}c$column $clock_outer_buffer $pin_x $y $last]
      [[$block findInst u_tile_r${outer}c$column] findITerm clk] connect $feed
      set band_cell(clk_outer_r${outer}c$column) 1
    }
  }
}

# The outer tiles' reset and scan enable feed buffers stand at their pins in
# the same edge band as the outer clock leaves. Left movable, one was pushed
# 55 um along the band by the legalization below, and its net to the tile pin
# ran to 57 um; locked, the new clock buffers are legalized around them.
set feeds 0
foreach inst [$block getInsts] {
  if {[string match feed_r* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    incr feeds
  }
}
if {$feeds != 32} { error "cts: $feeds feed buffers found, 32 expected" }
puts "cts: $feeds tile feed buffers locked"

foreach name $tile_cells {
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets ${name}_net]
}
set_net_routing -layers M6-M7 [get_nets [lmap name $tile_cells { string cat $name _net }]]
create_ndr -name clock_spacing -spacing $clock_spacing
foreach name $tile_cells { assign_ndr -ndr clock_spacing -net ${name}_net }
puts "cts: [llength $tile_cells] tile tree buffers placed"
puts "cts: [hold_new_cells] new cells held in their regions"
detailed_placement
foreach name $tile_cells { [$block findInst $name] setPlacementStatus LOCKED }

# ------------------------------------------------------------------------------
# Tiles against the strip
# ------------------------------------------------------------------------------

# A tile's registers see its pin's arrival plus its own insertion delay
# (about 205 ps at SS). The side that arrives first,
# strip tree or tile tree, is delayed by a chain of buffers ahead of its
# first buffer, until the means meet within one buffer's delay.
set ::clock_tree_built 1
estimate_parasitics -placement
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] means.tcl]

set step_master BUFx4_ASAP7_75t_L
set steps 0

# The outer tile's clock crosses the channel, and its pin arrived about 59 ps
# after the inner tile's at SS, which took the flat spread of the registers
# to 108 ps. Each inner leaf gets buffers ahead of it, one at a time, until
# its pin is within half a buffer's delay of the outer tile's.
for {set column 0} {$column < 4} {incr column} {
  foreach {inner outer} {1 0 2 3} {
    set leaf  clk_inner_r${inner}c$column
    set added {}
    set feed  [[[[$block findInst $leaf] findITerm A] getNet] getName]
    unset_dont_touch [get_cells $leaf]
    unset_dont_touch [get_nets $feed]
    lassign [[$block findInst $leaf] getLocation] x y
    while {[llength $added] < 6} {
      set gap [expr {[pin_arrival u_tile_r${outer}c$column/clk] - [pin_arrival u_tile_r${inner}c$column/clk]}]
      if {$gap < 13} break
      set buffer [insert_buffer -buffer_cell $step_master -load_pins [get_pins $leaf/A] \
                                -location [list [expr {double($x) / $dbu - 2}] [expr {double($y) / $dbu}]] \
                                -buffer_name clk_even_$steps -net_name clk_even_net_$steps]
      lappend added [get_full_name $buffer]
      incr steps
      estimate_parasitics -placement
    }
    foreach name [concat $added $leaf] {
      set_dont_touch [get_cells $name]
      set_dont_touch [get_nets [[[[$block findInst $name] findITerm A] getNet] getName]]
    }
    puts [format "cts: %d buffers ahead of %s, %.1f ps from the outer tile" [llength $added] $leaf $gap]
  }
}
puts "cts: [hold_new_cells] new cells held in their regions"
detailed_placement
estimate_parasitics -placement
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  lassign [clock_means] strip_mean tile_mean
  puts [format "cts: mean clk arrival %.1f ps at the strip's registers, %.1f ps at the tiles' registers" \
    $strip_mean $tile_mean]
  set gap [expr {$tile_mean - $strip_mean}]
  if {abs($gap) < 20} break
  set count [expr {max(1, int(round(abs($gap) / 22.0)))}]
  if {$gap > 0} {
    set first [[[lindex [$clock_net getITerms] 0] getInst] getName]
    foreach iterm [$clock_net getITerms] {
      if {![string match clk_tile_* [[$iterm getInst] getName]]} { set first [[$iterm getInst] getName] }
    }
  } else {
    set first clk_tile_root
  }
  lassign [[$block findInst $first] getLocation] x y
  unset_dont_touch [get_cells $first]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [insert_buffer -buffer_cell $step_master -load_pins [get_pins $first/A] \
                              -location [list [expr {double($x) / $dbu - 2}] [expr {double($y) / $dbu}]] \
                              -buffer_name clk_step_$steps -net_name clk_step_net_$steps]
    set_dont_touch [get_cells [get_full_name $buffer]]
    incr steps
  }
  if {[string match clk_tile_* $first] || [string match clk_step_* $first]} { set_dont_touch [get_cells $first] }
  puts "cts: $count buffers ahead of the [expr {$gap > 0 ? {strip} : {tile}}] tree"
  puts "cts: [hold_new_cells] new cells held in their regions"
  detailed_placement
  estimate_parasitics -placement
  read_block_constraints $::env(BLOCK_SDC)
  estimate_parasitics -placement
}
foreach iterm $tile_clock_pins {
  set name [[$iterm getInst] getName]
  puts [format "cts: %s clock pin at %.1f ps" $name [pin_arrival $name/clk]]
}

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own at its clock pins, so that its two pins
# (25 fF each) load no net of the tree. The buffer hangs on the ungated clk
# tree net within 100 um whose arrival brings the SRAM in about 30 ps before
# the strip's registers. Its inputs need 50 ps of hold, and clocked later they
# took chains of hold cells that broke setup.
proc ungated_clk {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set tree_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match clk_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || ![ungated_clk $net]} continue
  lassign [$inst getLocation] x y
  lappend tree_nets [list $net $inst $x $y]
}
if {![llength $tree_nets]} { error "cts: no net of the clk tree found" }

proc nearest_on_time {box target offset} {
  global tree_nets dbu
  set best ""
  set best_error 0
  foreach entry $tree_nets {
    lassign $entry net inst x y
    set distance [expr {double(abs($x - [$box xMin]) + abs($y - [$box yMin])) / $dbu}]
    if {$distance > 100} continue
    set error [expr {abs([pin_arrival [$inst getName]/Y] + $offset + 0.3 * $distance - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [list $net [pin_arrival [$inst getName]/Y] $distance]
      set best_error $error
    }
  }
  return $best
}

# The buffer and the SRAM's pins take about 45 ps. The first choice is timed
# and each SRAM chooses again with the delay that it measured.
lassign [clock_means] strip_mean
set target [expr {$strip_mean - 30.0}]
set index 0
set sram_buffers {}
foreach {read write} $sram_clock_pins {
  set sram  [$read getInst]
  set chosen [nearest_on_time [$read getBBox] $target 45.0]
  if {$chosen eq ""} { error "cts: no clk tree net within 100 um of [$sram getName]" }
  set name clk_sram_$index
  incr index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] $name]
  $buffer setLocation [[$read getBBox] xMin] [[$read getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $chosen 0]
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  $read connect $output
  $write connect $output
  lappend sram_buffers [list $buffer $read $chosen]
}
puts "cts: [hold_new_cells] new cells held in their regions"
detailed_placement
estimate_parasitics -placement

foreach entry $sram_buffers {
  lassign $entry buffer read chosen
  lassign $chosen net arrival distance
  set measured [pin_arrival "[[$read getInst] getName]/rclk"]
  set offset [expr {$measured - $arrival - 0.3 * $distance}]
  set again [nearest_on_time [$read getBBox] $target $offset]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $again 0]
  set_dont_touch [get_cells [$buffer getName]]
}
estimate_parasitics -placement
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -placement
lassign [clock_means] strip_mean
foreach {read write} $sram_clock_pins {
  set name [[$read getInst] getName]
  puts [format "cts: %s clock pins at %.1f ps, strip registers at %.1f ps" $name \
    [pin_arrival $name/rclk] $strip_mean]
}

# ------------------------------------------------------------------------------
# Strip clock nets
# ------------------------------------------------------------------------------

# The strip's trees take the tile tree's spacing on M6 and M7 as well. Without
# it the strip's mean arrival moved by 5 to 6 ps between two routings of one
# placement (block-41 and block-42), from the signals routed beside its wires.
set strip_clock_nets {}
set queue [list $clock_net [[$block findBTerm ring_clk] getNet]]
array unset seen
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[info exists seen([$net getName])]} continue
  set seen([$net getName]) 1
  if {[$net getNonDefaultRule] eq "NULL"} { lappend strip_clock_nets [$net getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      continue
    }
    if {$output ne "NULL"} { lappend queue $output }
  }
}
foreach name $strip_clock_nets { assign_ndr -ndr clock_spacing -net $name }
puts "cts: [llength $strip_clock_nets] strip clock nets take the clock spacing rule"

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

# The port delays count from the register nearest the mean clock arrival,
# which is found on the wires of the tree, so the constraints are read after
# the estimate.
estimate_parasitics -placement
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -include_internal_latency -digits 1

# ------------------------------------------------------------------------------
# Setup, then hold at the fast corner
# ------------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
puts "cts: [hold_new_cells] new cells held in their regions"

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: [hold_new_cells] new cells held in their regions"

# ------------------------------------------------------------------------------
# Shift hold
# ------------------------------------------------------------------------------

# The functional constraints hold scan_en low, so the chains' SI paths are
# timed only in the scan mode. Its constraints are read for a hold repair of
# their own, and the functional ones again after it.
read_sdc $::env(SCAN_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
puts "cts: [hold_new_cells] new cells held in their regions"
read_block_constraints $::env(BLOCK_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

write_stage

estimate_parasitics -placement
source [file join [file dirname [info script]] report.tcl]

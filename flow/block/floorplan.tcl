# ==============================================================================
# floorplan.tcl : outline, tiles, strip, rows and keep-outs of the block
# ==============================================================================

source [file dirname [info script]]/read.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(KIT_SITE)]
  if {$site ne "NULL"} break
}
set site_w  [expr {double([$site getWidth]) / $dbu}]
set row_h   [expr {double([$site getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Bands and channels
# ------------------------------------------------------------------------------

# Sizes in rows, so that every band edge falls on a row boundary. The x pitch
# of the tiles is a multiple of 1.728 um, of the common pitch of M3, M5 and M7
# (0.576 um) and of the site, so that every tile sees the block's vertical
# tracks where its own abstract has them and stands on the site grid. At 167 rows (45 um) the strip overflowed in global routing beside the
# SRAMs, where only M6 runs east to west over them and some 2,000 nets cross
# the middle third, and at 215 rows detailed routing left 2,620 violations
# there. The rows above and below the SRAMs carry that traffic.
set band_rows    11
set channel_rows 26
set strip_rows   260
set x_grid       1.728

set tile        [[ord::get_db] findMaster tfe_tile]
set tile_w      [expr {double([$tile getWidth]) / $dbu}]
set tile_h      [expr {double([$tile getHeight]) / $dbu}]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

set band        [expr {$band_rows * $row_h}]
set channel     [expr {$channel_rows * $row_h}]
set strip_h     [expr {$strip_rows * $row_h}]
set tile_rows_h [snap_up $tile_h $row_h]
set x_band      [snap_up $band $x_grid]
set x_pitch     [snap_up [expr {$tile_w + $channel}] $x_grid]
set y_pitch     [expr {$tile_rows_h + $channel}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die_w [snap_up [expr {2 * $x_band + 3 * $x_pitch + $tile_w}] $site_w]
set die_h [expr {2 * $band + 4 * $tile_rows_h + 2 * $channel + $strip_h}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
                     -core_area [list 0 0 $die_w $die_h] \
                     -site $::env(KIT_SITE)
source $::env(KIT_TRACKS_TCL)

puts [format "floorplan: tile %.3f x %.3f um, die %.3f x %.3f um" $tile_w $tile_h $die_w $die_h]

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

# Row 0 is north. Outer rows face the die edge with edge A, inner rows face the
# strip, and each column half meets B to B across its row channel. The tiles
# may move by part of a track as they are put on the routing grid, so the strip
# and the halves of the tile array are taken from where they stand.
set row_y(3) $band
set row_y(2) [expr {$band + $y_pitch}]
set row_y(1) [expr {$band + 2 * $tile_rows_h + $channel + $strip_h}]
set row_y(0) [expr {$row_y(1) + $y_pitch}]
array set row_orient {0 MX 1 R0 2 MX 3 R0}

for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$x_band + $column * $x_pitch}]
    place_macro -macro_name u_tile_r${row}c${column} \
                -location [list $x $row_y($row)] \
                -orientation $row_orient($row)
    [$block findInst u_tile_r${row}c${column}] setPlacementStatus FIRM
  }
}

proc tile_box {row column} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[ord::get_db_block] findInst u_tile_r${row}c${column}] getBBox]
  list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
       [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc tile_extent {rows} {
  set boxes {}
  foreach row $rows {
    for {set column 0} {$column < 4} {incr column} { lappend boxes [tile_box $row $column] }
  }
  list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] \
       [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
       [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] \
       [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
}

set south_half [tile_extent {2 3}]
set north_half [tile_extent {0 1}]
set strip_y0   [lindex $south_half 3]
set strip_y1   [lindex $north_half 1]
set strip_h    [expr {$strip_y1 - $strip_y0}]

# ------------------------------------------------------------------------------
# Coefficient SRAMs
# ------------------------------------------------------------------------------

# The seven macros share the middle third of the strip, centred in its height
# so that the broadcast driver rows stay free above and below. The western four
# turn their pin edge west and the eastern three east, each toward the strip
# logic at its own end, with an even gap on the pin side.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend srams [$inst getName] }
}
set srams [lsort -dictionary $srams]

set sram_master [[ord::get_db] findMaster fakeregfile_128x64]
set sram_w      [expr {double([$sram_master getWidth]) / $dbu}]
set sram_h      [expr {double([$sram_master getHeight]) / $dbu}]
set third_x0    [expr {$die_w / 3.0}]
set slot        [expr {$die_w / 3.0 / [llength $srams]}]
set sram_y      [expr {$strip_y0 + ($strip_h - $sram_h) / 2.0}]
set west_count  [expr {([llength $srams] + 1) / 2}]

# The pins are 24 nm squares on M4 at the macro edge, 24 nm from the ends of
# its M4 supply straps. Where a track of M3 or M5 crossed a pin, the router
# dropped a via into it whose M4 enclosure reached the strap ends, and up to
# 577 violations stood round one macro. Each pin edge is therefore put where
# neither grid crosses it: 0.144 um repeats both, and from a multiple of it
# M3 runs at 0.009, 0.045, 0.081 and 0.117 um and M5 at 0.012, 0.060 and
# 0.108 um, which leaves 0.123 to 0.147 um free.
set pin_grid    [expr {int(round(0.144 * $dbu))}]
set pin_start   [expr {int(round(0.123 * $dbu))}]
set pin_depth   [expr {int(round(0.024 * $dbu))}]
set sram_w_dbu  [$sram_master getWidth]

set index 0
foreach name $srams {
  if {$index < $west_count} {
    set x [expr {$third_x0 + ($index + 1) * $slot - $sram_w}]
    set orient R0
  } else {
    set x [expr {$third_x0 + $index * $slot}]
    set orient MY
  }

  # The pin edge is the west side for R0 and the east side for MY. A macro
  # moves west of its slot for R0 and east of it for MY, so that none overlap.
  set x_dbu [expr {int(floor($x * $dbu))}]
  if {$orient eq "R0"} {
    set x_dbu [expr {($x_dbu / $pin_grid - 1) * $pin_grid + $pin_start}]
  } else {
    set edge  [expr {$x_dbu + $sram_w_dbu - $pin_depth}]
    set x_dbu [expr {(($edge / $pin_grid + 1) * $pin_grid + $pin_start) - $sram_w_dbu + $pin_depth}]
  }
  set x [expr {double($x_dbu) / $dbu}]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orient
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Each half of the tile array (tiles and channels) keeps rows only in the east
# and west edge bands, so the channels stay plain routing channels. A site and
# a row are left free around the array, or the rails of the rows beside a tile
# would touch its obstruction. The SRAMs get the same gap, and 1 um at their
# sides: rails that ran through them left 2,655 violations with their pins
# and obstructions in the first detailed route.
set keep_outs {}
foreach half [list $south_half $north_half] {
  lassign $half hx0 hy0 hx1 hy1
  lappend keep_outs [list [expr {$hx0 - $site_w}] [expr {$hy0 - $row_h}] \
                          [expr {$hx1 + $site_w}] [expr {$hy1 + $row_h}]]
}

foreach name $srams {
  set box [[$block findInst $name] getBBox]
  lappend keep_outs [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu - $row_h}] \
                          [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMax]) / $dbu + $row_h}]]
}

set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box  [$row getBBox]
  set y0   [expr {double([$box yMin]) / $dbu}]
  set y1   [expr {double([$box yMax]) / $dbu}]
  set cuts {}
  foreach keep_out $keep_outs {
    lassign $keep_out kx0 ky0 kx1 ky1
    if {$y1 <= $ky0 + 1e-6 || $y0 >= $ky1 - 1e-6} continue
    lappend cuts [list [expr {int(floor($kx0 * $dbu / $site_dbu)) * $site_dbu}] \
                       [expr {int(ceil($kx1 * $dbu / $site_dbu)) * $site_dbu}]]
  }
  if {![llength $cuts]} continue
  set name   [$row getName]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  set x      [lindex $origin 0]
  set piece  0
  odb::dbRow_destroy $row
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$box xMax] [$box xMax]]]] {
    lassign $cut cx0 cx1
    set sites [expr {($cx0 - $x) / $site_dbu}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece $site $x [lindex $origin 1] $orient HORIZONTAL $sites $site_dbu
      incr piece
    }
    set x [expr {max($x, $cx1)}]
  }
}

tapcell -distance 25 \
        -tapcell_master $::env(KIT_TAP_CELL) \
        -endcap_master $::env(KIT_TAP_CELL) \
        -halo_width_x 0 \
        -halo_width_y 0

source [file dirname [info script]]/scan_swap.tcl

# ------------------------------------------------------------------------------
# Broadcast driver rows
# ------------------------------------------------------------------------------

# The launch registers of each inner tile are held in a region of the strip
# right under that tile, along the strip's long edge and at most 6 um deep,
# so that every broadcast net from the strip to the tile stays under 20 um.
# At 12 um deep, 65 of them were routed at 20 to 28 um, and at 8 um four
# at 20 to 23 um.
set driver_h [expr {min(($strip_h - $sram_h) / 2.0, 6.0)}]

foreach row {1 2} {
  for {set column 0} {$column < 4} {incr column} {
    set inst [$block findInst u_tile_r${row}c${column}]
    set box  [$inst getBBox]
    if {$row == 1} {
      set ry0 [expr {int(($strip_y1 - $driver_h) * $dbu)}]
      set ry1 [expr {int($strip_y1 * $dbu)}]
    } else {
      set ry0 [expr {int($strip_y0 * $dbu)}]
      set ry1 [expr {int(($strip_y0 + $driver_h) * $dbu)}]
    }
    set drivers {}
    foreach iterm [$inst getITerms] {
      if {![string match bcast_a_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach source [$net getITerms] {
        if {[$source isOutputSignal] && ![[[$source getInst] getMaster] isBlock]} {
          lappend drivers [$source getInst]
        }
      }
    }
    if {![llength $drivers]} continue
    set region [odb::dbRegion_create $block drivers_r${row}c${column}]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $ry0 [$box xMax] $ry1
    set held 0
    foreach driver [lsort -unique $drivers] {
      if {[$driver getRegion] ne "NULL"} continue
      $region addInst $driver
      incr held
    }
    puts "floorplan: $held broadcast drivers of u_tile_r${row}c${column} held under it"
  }
}

# The pins follow the grid, so that the pin placer leaves out the slots on
# its straps: placed first, 182 pins stood on straps at the die edge and
# were shorted to them in detailed routing.
source [file dirname [info script]]/pdn.tcl
source [file dirname [info script]]/pins.tcl

# ------------------------------------------------------------------------------
# Routing keep-outs
# ------------------------------------------------------------------------------

# The tile abstract obstructs M1 to M6. M7 is blocked over every tile too, so no
# block signal runs over a tile and every crossing net takes a channel.
set m7 [[ord::get_db_tech] findLayer M7]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set box [[$block findInst u_tile_r${row}c${column}] getBBox]
    odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

global_connect

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

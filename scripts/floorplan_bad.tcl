# =============================================================================
# floorplan_bad.tcl : faulty copies of a floorplan or placed database
# =============================================================================

read_db $::env(STAGE_IN)

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set fault $::env(BAD_FAULT)

proc um {value} { expr {int(round($value * $::dbu))} }

proc sram {index} {
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      lappend srams [list [[$inst getBBox] xMin] $inst]
    }
  }
  lindex [lsort -integer -index 0 $srams] $index 1
}

# Moves a port's pin to a new box on a layer
proc move_pin {name layer x0 y0 x1 y1} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
}

proc pin_box {name} {
  set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}

switch $fault {
  wide_core {
    # Tile core 2 um wider to the east
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + [um 2.0]}] [$core yMax]]
  }
  more_cells {
    # 200 more flops in the netlist
    set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
    for {set index 0} {$index < 200} {incr index} {
      odb::dbInst_create $block $master extra_flop_$index
    }
  }
  sram_rotated {
    # The second SRAM turned MY in place. Fixed macros keep their orientation.
    set inst [sram 1]
    set box  [$inst getBBox]
    set x    [$box xMin]
    set y    [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  row_in_keep_out {
    # A row of ten sites 0.5 um east of the third SRAM, a row above its middle
    set row   [lindex [$block getRows] 0]
    set site  [$row getSite]
    set box   [[sram 2] getBBox]
    set x     [expr {(([$box xMax] + [um 0.5]) / [$site getWidth]) * [$site getWidth]}]
    set y     [expr {(([$box yMin] + [$box yMax]) / 2 / [$site getHeight]) * [$site getHeight]}]
    odb::dbRow_create $block ROW_KEEP_OUT $site $x $y R0 HORIZONTAL 10 [$site getWidth]
  }
  cell_in_keep_out {
    # The first strip scan port buffer 0.3 um west of the first SRAM
    set inst [$block findInst scan_in_buffer_16]
    set box  [[sram 0] getBBox]
    $inst setLocation [expr {[$box xMin] - [um 0.3] - [[$inst getMaster] getWidth]}] [$box yMin]
  }
  port_edge {
    # rst_n from the west edge to the east edge, at the same height
    lassign [pin_box rst_n] x0 y0 x1 y1 layer
    move_pin rst_n $layer [expr {[$die xMax] - ($x1 - $x0)}] $y0 [$die xMax] $y1
  }
  port_layer {
    # pt_in[0] from its layer to M5, in place
    lassign [pin_box {pt_in[0]}] x0 y0 x1 y1 layer
    move_pin {pt_in[0]} M5 $x0 $y0 $x1 $y1
  }
  port_unplanned {
    # A debug output on the east edge that no port group names
    set net   [odb::dbNet_create $block debug_out]
    set bterm [odb::dbBTerm_create $net debug_out]
    $bterm setIoType OUTPUT
    lassign [pin_box {pt_out[0]}] x0 y0 x1 y1 layer
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 [expr {$y0 - [um 2.0]}] $x1 [expr {$y1 - [um 2.0]}]
    $bpin setPlacementStatus PLACED
  }
  signal_on_m8 {
    # A 20 um M8 wire on the scan enable net, over the strip
    set net  [[$block findBTerm scan_en] getNet]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M8] ROUTED
    set y [expr {([$die yMin] + [$die yMax]) / 2}]
    $encoder addPoint [um 20.0] $y
    $encoder addPoint [um 40.0] $y
    $encoder end
  }
  strip_chain_cut {
    # The scan input of the 1,000th strip scan flop left open
    set count 0
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [incr count] == 1000} {
        puts "floorplan bad: scan input of [$inst getName] open"
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  tile_chain_cut {
    # Lane 1 of u_tile_r1c2 left open, on chain 5
    set iterm [[$block findInst u_tile_r1c2] findITerm {scan_in[1]}]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  no_srams {
    for {set index 6} {$index >= 0} {incr index -1} {
      odb::dbInst_destroy [sram $index]
    }
  }
  default {
    error "floorplan bad: no fault $fault"
  }
}

write_db $::env(STAGE_OUT).odb

# ==============================================================================
# check.tcl : SRAMs, pins, layers and chains of the placed block
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The tile's settings use the same names, so they are read apart
set tile_settings [interp create]
$tile_settings eval [list source [file join [file dirname [info script]] .. tile settings.tcl]]
set tile_signal_layers [$tile_settings eval {set signal_layers}]
set tile_clock_layers  [$tile_settings eval {set clock_layers}]
interp delete $tile_settings

if {![file exists $::env(STAGE_IN)]} {
  puts "CHECK FAIL: no database $::env(STAGE_IN)"
  exit 1
}
read_db $::env(STAGE_IN)

set db       [ord::get_db]
set tech     [ord::get_db_tech]
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set failures {}
set sections {}

proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }

# ------------------------------------------------------------------------------
# Tiles and strip
# ------------------------------------------------------------------------------

set tiles {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set inst [$block findInst u_tile_r${row}c${column}]
    if {$inst eq "NULL"} {
      lappend failures "tile u_tile_r${row}c${column} is missing"
      continue
    }
    dict set tiles $row $column $inst
  }
}
if {[dict size $tiles] != 4} {
  puts "CHECK FAIL: [join $failures "\nCHECK FAIL: "]"
  exit 1
}
set strip_y0 [tcl::mathfunc::max {*}[lmap inst [concat {*}[dict values [dict get $tiles 2]] {*}[dict values [dict get $tiles 3]]] {
  [$inst getBBox] yMax }]]
set strip_y1 [tcl::mathfunc::min {*}[lmap inst [concat {*}[dict values [dict get $tiles 0]] {*}[dict values [dict get $tiles 1]]] {
  [$inst getBBox] yMin }]]
puts "Strip: [um $strip_y0] to [um $strip_y1] um"

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Sorted west to east: the western four turn their pins west (R0), the
# eastern three east (MY).
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend srams [list [[$inst getBBox] xMin] $inst]
  }
}
set srams [lmap entry [lsort -integer -index 0 $srams] { lindex $entry 1 }]
if {[llength $srams] != 7} {
  lappend failures "[llength $srams] SRAMs where 7 are planned"
}

set die_w    [expr {[$die xMax] - [$die xMin]}]
set third_x0 [expr {[$die xMin] + $die_w / 3.0}]
set third_x1 [expr {[$die xMin] + 2 * $die_w / 3.0}]
set row_h    [[[lindex [$block getRows] 0] getSite] getHeight]
set margin   [expr {int(round(1.0 * $dbu))}]

set keep_outs {}
set index 0
foreach inst $srams {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set want   [expr {$index < 4 ? "R0" : "MY"}]
  set facing [expr {$index < 4 ? "west" : "east"}]
  puts [format "SRAM %d: %s at %s %s to %s %s um, %s, %s" $index $name [um [$box xMin]] [um [$box yMin]] \
    [um [$box xMax]] [um [$box yMax]] $orient [$inst getPlacementStatus]]

  if {$orient ne $want} {
    lappend failures "SRAM $name is $orient where $want is planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "SRAM $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < $third_x0 || [$box xMax] > $third_x1} {
    lappend failures "SRAM $name leaves the middle third of the die, [um $third_x0] to [um $third_x1] um"
  }
  if {[$box yMin] < $strip_y0 || [$box yMax] > $strip_y1} {
    lappend failures "SRAM $name leaves the strip band"
  }

  set pins 0
  set off_edge 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    set pin [$iterm getBBox]
    if {($facing eq "west" && [$pin xMin] != [$box xMin]) || ($facing eq "east" && [$pin xMax] != [$box xMax])} {
      incr off_edge
    }
  }
  if {!$pins || $off_edge} {
    lappend failures "SRAM $name has $off_edge of $pins signal pins off its $facing side"
  }

  lappend keep_outs $name [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $row_h}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $row_h}]]
  incr index
}

for {set first 0} {$first < [llength $srams]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $srams]} {incr second} {
    set a [lindex $srams $first]
    set b [lindex $srams $second]
    if {[overlaps [box_list [$a getBBox]] [box_list [$b getBBox]]]} {
      lappend failures "SRAMs [$a getName] and [$b getName] overlap"
    }
  }
}

# Keep-outs: 1 um at the sides and one row above and below
set rows_in  0
set cells_in 0
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  foreach {name keep_out} $keep_outs {
    if {[overlaps $box $keep_out]} {
      incr rows_in
      if {$rows_in <= 5} { lappend failures "row [$row getName] lies in the keep-out of $name" }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_list [$inst getBBox]]
  foreach {name keep_out} $keep_outs {
    if {[overlaps $box $keep_out]} {
      incr cells_in
      if {$cells_in <= 5} { lappend failures "cell [$inst getName] lies in the keep-out of $name" }
    }
  }
}
if {$rows_in > 5 || $cells_in > 5} {
  lappend failures "in all $rows_in rows and $cells_in cells lie in SRAM keep-outs"
}
puts "SRAM keep-outs: $rows_in rows and $cells_in cells inside"
if {[llength $srams]} { lappend sections srams }

# ------------------------------------------------------------------------------
# Port sides and layers
# ------------------------------------------------------------------------------

set port_sides {
  west  {M4 M6} {pt_in grp_* ring_in_* ring_id* clk ring_clk rst_n ring_rst_n scan_en scan_in}
  east  {M4 M6} {pt_out cw_* ring_out_* scan_out}
  north {M5 M7} {res_n0_* res_n1_* cred_n0 cred_n1 cred_open}
  south {M5 M7} {res_s0_* res_s1_* cred_s0 cred_s1}
}
set per_side  {west 0 east 0 north 0 south 0}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bus  [regsub {\[.*} $name {}]
  set matches {}
  foreach {side layers patterns} $port_sides {
    foreach pattern $patterns {
      if {[string match $pattern $bus]} {
        lappend matches $side
        set want $layers
        break
      }
    }
  }
  if {[llength $matches] != 1} {
    lappend failures "port $name belongs to [expr {[llength $matches] ? [join $matches " and "] : "no side"}]"
    continue
  }
  set side [lindex $matches 0]
  dict incr per_side $side

  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    lappend failures "port $name has no pin"
    continue
  }
  foreach box $boxes {
    set at [dict create \
      west  [expr {[$box xMin] == [$die xMin]}] east  [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
    set layer [[$box getTechLayer] getName]
    if {![dict get $at $side] || $layer ni $want} {
      incr misplaced
      if {$misplaced <= 10} {
        lappend failures "port $name is on $layer at [um [$box xMin]] [um [$box yMin]] um, not on [join $want /] at the $side edge"
      }
    }
  }
}
if {$misplaced > 10} {
  lappend failures "in all $misplaced port pins are off their edge or layer"
}
puts "Ports: [join [lmap {side count} $per_side {format "%s %d" $side $count}] ", "]"
if {[tcl::mathop::+ {*}[dict values $per_side]]} { lappend sections ports }

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set top_level  [[$tech findLayer M7] getRoutingLevel]
set tile_level [[$tech findLayer M6] getRoutingLevel]
foreach {level name layers} [list block signal $signal_layers block clock $clock_layers \
                                  tile signal $tile_signal_layers tile clock $tile_clock_layers] {
  set top  [lindex [split $layers -] end]
  set want [expr {$level eq "block" ? "M7" : "M6"}]
  if {$top ne $want} {
    lappend failures "$level $name routing ends at $top, not $want"
  }
}

# M8 and M9: supply straps only
proc via_layers {via} {
  list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]
}

set mesh_straps 0
set above       {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set levels [via_layers $via]
      } else {
        set levels [list [[$sbox getTechLayer] getRoutingLevel]]
      }
      if {[tcl::mathfunc::max {*}$levels] <= $top_level} continue
      if {$supply} {
        incr mesh_straps
      } else {
        dict incr above "special wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set levels [via_layers $via]
    } else {
      set levels [list [[$shape getTechLayer] getRoutingLevel]]
    }
    if {[tcl::mathfunc::max {*}$levels] > $top_level} {
      dict incr above "wire of [$net getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict incr above "pin of [$bterm getName]"
      }
    }
  }
}
foreach {item count} $above {
  lappend failures "shapes above M7 on the $item: $count"
}
if {!$mesh_straps} {
  lappend failures "no supply straps above M7"
}

# Tile abstract, in the database and in the LEF file
set tile_master [$db findMaster tfe_tile]
set tile_high   {}
foreach mterm [$tile_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $tile_level} {
        dict set tile_high [$mterm getName] [$layer getName]
      }
    }
  }
}

set lef_pins  0
set lef_high  {}
set lef       [open $::env(TILE_LEF)]
set pin       ""
foreach line [split [read $lef] \n] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    PIN   { set pin [lindex $words 1]; incr lef_pins }
    END   { if {[lindex $words 1] eq $pin} { set pin "" } }
    LAYER {
      if {$pin eq ""} continue
      set layer [$tech findLayer [lindex $words 1]]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $tile_level} {
        dict set lef_high $pin [lindex $words 1]
      }
    }
  }
}
close $lef
if {!$lef_pins} {
  lappend failures "no pins read in $::env(TILE_LEF)"
}
foreach {label high} [list "tile master" $tile_high "tile LEF" $lef_high] {
  if {[dict size $high]} {
    lappend failures "[dict size $high] $label pins above M6, as [lindex $high 0] on [lindex $high 1]"
  }
}
puts [format "Routing layers: block to %s, tile to %s; %d supply shapes and %d others above M7; %d tile LEF pins, %d above M6" \
  [lindex [split $signal_layers -] end] [lindex [split $tile_signal_layers -] end] \
  $mesh_straps [tcl::mathop::+ 0 {*}[dict values $above]] $lef_pins [dict size $lef_high]]
lappend sections layers

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Links that a net reaches through buffers and inverters: scan inputs of
# flops, tile scan inputs and scan_out ports
proc chain_links {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {$master eq "tfe_tile" && [string match {scan_in\[*\]} $pin]} {
        lappend found [list tile $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst   [$other getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

set chain_clock {}
foreach chain $scan_strip_chains { dict set chain_clock $chain clk }
dict set chain_clock $scan_ring_chain ring_clk

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$chains != 16 + [dict size $chain_clock]} {
  lappend failures "$chains scan_in ports where [expr {16 + [dict size $chain_clock]}] chains are planned"
}

set on_chain [dict create]
set lengths  {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set path  {}
  set end   ""
  while {$net ne "NULL"} {
    set links [chain_links $net]
    if {[llength $links] != 1} {
      lappend failures "chain $chain has [llength $links] links after net [$net getName]"
      break
    }
    lassign [lindex $links 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {$kind eq "tile"} {
      set inst [$object getInst]
      set lane [regsub {.*\[(\d+)\]} [[$object getMTerm] getName] {\1}]
      set name "[$inst getName] lane $lane"
      set net  [[$inst findITerm "scan_out\[$lane\]"] getNet]
    } else {
      set inst $object
      set name [$inst getName]
      set net  [[$inst findITerm QN] getNet]
    }
    if {[dict exists $on_chain $name]} {
      lappend failures "chain $chain meets $name again, first met on chain [dict get $on_chain $name]"
      break
    }
    dict set on_chain $name $chain
    lappend path [list $kind $inst [expr {$kind eq "tile" ? $lane : ""}]]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend failures "chain $chain ends [expr {$end eq "" ? "in no scan_out port" : "at $end"}]"
  }

  set tiles_met {}
  set flops_met {}
  foreach link $path {
    lassign $link kind inst lane
    if {$kind eq "tile"} {
      lappend tiles_met "[$inst getName] lane $lane"
    } else {
      lappend flops_met $inst
    }
  }
  if {$chain < 16} {
    set want [lmap column {0 1 2 3} { format "u_tile_r%dc%d lane %d" [expr {$chain / 4}] $column [expr {$chain % 4}] }]
    if {$tiles_met ne $want || [llength $flops_met]} {
      lappend failures "chain $chain runs through [llength $flops_met] flops and [join $tiles_met ", "], not [join $want ", "]"
    }
    dict set lengths $chain "[llength $tiles_met] tiles"
  } else {
    set clock [expr {[dict exists $chain_clock $chain] ? [dict get $chain_clock $chain] : ""}]
    set other 0
    foreach flop $flops_met {
      if {[clock_port [$flop findITerm CLK]] ne $clock} { incr other }
    }
    if {[llength $tiles_met] || $other || ![llength $flops_met]} {
      lappend failures "chain $chain has [llength $flops_met] flops, $other not on $clock, and [llength $tiles_met] tiles"
    }
    dict set lengths $chain "[llength $flops_met] flops on $clock"
  }
}
foreach {chain length} $lengths {
  puts "Scan chain $chain: $length"
}

set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[string match spare_* [$inst getName]]} { incr spare_flops }
  }
}
set chained [llength [lsearch -all -inline -not [dict keys $on_chain] {* lane *}]]
puts "Scan flops: $scan_flops with $spare_flops spares, on chains: $chained"
if {$chained != $scan_flops} {
  lappend failures "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
if {$chains} { lappend sections chains }

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach section {srams ports layers chains} {
  if {$section ni $sections} { lappend failures "section $section found nothing to check" }
}
foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CHECK PASS"

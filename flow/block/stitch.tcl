# ==============================================================================
# stitch.tcl : strip and ring scan chains by location
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip [$block findRegion strip]

# The cell and pin that drive a pin's net, through buffers
proc source_pin {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Tile-row chains
# ------------------------------------------------------------------------------

# Chains 0 to 15 are wired in the RTL through the tiles of their row, west to
# east. Each link is traced here, so that a broken one stops the flow.
set broken {}
for {set row 0} {$row < 4} {incr row} {
  for {set lane 0} {$lane < 4} {incr lane} {
    set chain [expr {4 * $row + $lane}]
    set expected [list port "scan_in\[$chain\]"]
    for {set column 0} {$column < 4} {incr column} {
      set tile [$block findInst u_tile_r${row}c${column}]
      set found [source_pin [$tile findITerm "scan_in\[$lane\]"]]
      if {$found ne $expected} { lappend broken "chain $chain at u_tile_r${row}c${column}: $found" }
      set expected [list u_tile_r${row}c${column} "scan_out\[$lane\]"]
    }
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set found {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set found [source_pin [$inst findITerm A]]
      } else {
        set found [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    if {$found ne $expected} { lappend broken "chain $chain at scan_out: $found" }
  }
}
if {[llength $broken]} {
  puts "stitch: [join $broken "\nstitch: "]"
  error "stitch: [llength $broken] tile-row chain links are broken"
}
puts "stitch: chains 0 to 15 run through their tile rows"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Created ahead of the chains, so that each spare flip-flop joins the clk
# chain of its band like any other
source [file join [file dirname [info script]] .. spares.tcl]
set strip_box [lindex [$strip getBoundaries] 0]
set margin    [expr {([$strip_box yMax] - [$strip_box yMin]) / 8}]
set spares [place_spare_groups $block \
  [list [$strip_box xMin] [expr {[$strip_box yMin] + $margin}] [$strip_box xMax] [expr {[$strip_box yMax] - $margin}]] \
  $spare_columns $spare_rows [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] $strip]
puts "stitch: [llength $spares] spare cells in [expr {$spare_columns * $spare_rows}] groups"

# ------------------------------------------------------------------------------
# Strip flip-flops by clock
# ------------------------------------------------------------------------------

# Each scan flip-flop is given the clock port that its clock pin traces back
# to, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      set inst [$other getInst]
      set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set next [[$inst findITerm $pin] getNet]
    }
    set net $next
  }
  return ""
}

set flops(clk)      {}
set flops(ring_clk) {}
set lost {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    lappend lost [$inst getName]
    continue
  }
  set box [$inst getBBox]
  lappend flops($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                              [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $lost]} {
  error "stitch: [llength $lost] scan flip-flops on no block clock, first [lrange $lost 0 4]"
}
puts "stitch: [llength $flops(clk)] clk and [llength $flops(ring_clk)] ring_clk flip-flops"

# ------------------------------------------------------------------------------
# Chains by band
# ------------------------------------------------------------------------------

# Each chain takes one horizontal band of its clock's flip-flops and snakes
# through it in an odd number of stripes, from its scan_in on the west edge to
# its scan_out on the east edge. The bands are given to the chains in the
# order of their scan_in pins from south to north.
proc pin_y {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc snake {band stripe_height} {
  set y0 [lindex $band 0 1]
  set y1 [lindex $band end 1]
  set stripes [expr {max(1, int(($y1 - $y0) / $stripe_height))}]
  if {$stripes % 2 == 0} { incr stripes }
  set stripe_h [expr {max(1.0, double($y1 - $y0 + 1) / $stripes)}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set row {}
    foreach flop $band {
      if {min($stripes - 1, int(([lindex $flop 1] - $y0) / $stripe_h)) == $stripe} { lappend row $flop }
    }
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 0 $row]
  }
  return $order
}

set chain_clock {}
foreach chain $scan_strip_chains { lappend chain_clock $chain clk }
lappend chain_clock $scan_ring_chain ring_clk

set port_master [$db findMaster $scan_port_buffer]

foreach clock {clk ring_clk} {
  set chains {}
  foreach {chain chain_of} $chain_clock {
    if {$chain_of eq $clock} { lappend chains [list $chain [pin_y $block "scan_in\[$chain\]"]] }
  }
  set chains [lsort -integer -index 1 $chains]
  set members [lsort -integer -index 1 $flops($clock)]
  set length  [expr {int(ceil(double([llength $members]) / [llength $chains]))}]

  set index 0
  foreach entry $chains {
    set chain [lindex $entry 0]
    set band  [lrange $members [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
    set order [snake $band [expr {$scan_stripe_height * $dbu}]]
    incr index

    # A chain must not end on a synchronizer's first stage, whose output
    # would then leave the block unsynchronized. Such a flip-flop swaps
    # places with the one before it.
    set last [lindex $order end 2]
    if {[string match *.stage1* [$last getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
      puts "stitch: chain $chain no longer ends on [$last getName]"
    }

    # Input port buffer in the strip, beside the pin
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set in_net   [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_$chain"]
      $in_bterm connect $in_net
    }
    set buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set pin_box [[lindex [$in_bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    $strip addInst $buffer

    foreach flop $order {
      set inst [lindex $flop 2]
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_QN"]
        $qn connect $previous
      }
    }

    # The RTL ties scan_out low through its port buffer. The buffer now takes
    # the chain's last output.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver  [lindex [$out_net getITerms] 0]
    if {[llength [$out_net getITerms]] != 1 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "stitch: scan_out\[$chain\] has no port buffer"
    }
    set out_buffer [$driver getInst]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $previous

    puts [format "stitch: chain %d (%s) %d flip-flops, from %s to %s" $chain $clock [llength $order] \
      [[lindex $order 0 2] getName] [[lindex $order end 2] getName]]
  }
}

# ------------------------------------------------------------------------------
# Dangling cells
# ------------------------------------------------------------------------------

# The tie and buffers that held scan_out low are left without a load.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {(![string match TIE* $master] && ![string match BUF* $master]) || [$inst isDoNotTouch]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || ![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set used 1 }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

global_connect

write_stage

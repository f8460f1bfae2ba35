# ==============================================================================
# scan_order.tcl : strip chains reordered by clock leaf
# ==============================================================================
# Sourced by cts.tcl once the strip's tree stands. A chain keeps its flops,
# its head and its last flop, and visits the others leaf by leaf, leaves
# under one parent side by side, so that most shifts share a leaf.
#
# A leaf behind a clock gate takes its edge about 30 ps after an ungated
# leaf at FF, so a shift from an ungated leaf into a gated one had the least
# hold of the block (block-42: launch_valid into late_limit[2], no cell
# between, +3.2 ps at sign-off). A chain therefore visits its gated leaves
# first and its ungated leaves after them, and only a gated last flop can
# still follow an ungated leaf.

# Whether a clock net lies behind a clock gate
proc strip_leaf_gated {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 0 }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
      set input [$inst findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
    }
    set net $next
  }
  error "scan_order: clock net [$net getName] reaches neither a gate nor a port"
}

proc strip_next_flop {net {parity 0} {depth 0}} {
  if {!$parity} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
    set found [strip_next_flop [[$inst findITerm Y] getNet] \
                 [expr {$parity ^ [string match INV* [[$inst getMaster] getName]]}] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

set links_before 0
set links_after  0
set ungated_into_gated 0
foreach chain $scan_strip_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head ""
  while 1 {
    set flop [strip_next_flop $net]
    if {$flop eq ""} break
    if {$head eq ""} { set head [[$flop findITerm SI] getNet] }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {[llength $flops] > 100000} { error "scan_order: chain $chain does not end" }
  }
  if {[llength $flops] < 3} { error "scan_order: chain $chain has [llength $flops] flops" }
  set last [lindex $flops end]
  set moved [lrange $flops 0 end-1]

  # Leaves, their parents, and the mean place of each in the old order
  array unset members
  array unset parent_of
  set index 0
  set previous ""
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr links_before }
    set previous $leaf
    if {$flop eq $last} continue
    set parent $leaf
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL"} { set input [[$iterm getInst] findITerm CLK] }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { set parent [[$input getNet] getName] }
      }
    }
    set parent_of($leaf) $parent
    lappend members($leaf) [list $index $flop]
    incr index
  }
  array unset parent_leaves
  array unset parent_place
  foreach leaf [array names members] {
    set sum 0.0
    foreach member $members($leaf) { set sum [expr {$sum + [lindex $member 0]}] }
    set place [expr {$sum / [llength $members($leaf)]}]
    lappend parent_leaves($parent_of($leaf)) [list $place $leaf]
    lappend parent_place($parent_of($leaf)) $place
  }
  set parents {}
  foreach parent [array names parent_leaves] {
    set places $parent_place($parent)
    lappend parents [list [expr {[tcl::mathop::+ {*}$places] / [llength $places]}] $parent]
  }
  array unset part
  set part(1) {}
  set part(0) {}
  foreach parent [lsort -real -index 0 [lsort -index 1 $parents]] {
    foreach leaf [lsort -real -index 0 [lsort -index 1 $parent_leaves([lindex $parent 1])]] {
      set gated [strip_leaf_gated [$block findNet [lindex $leaf 1]]]
      foreach member [lsort -integer -index 0 $members([lindex $leaf 1])] { lappend part($gated) [lindex $member 1] }
    }
  }
  set order [concat $part(1) $part(0)]
  if {[llength $order] != [llength $moved]} { error "scan_order: chain $chain lost flops in the new order" }
  lappend order $last

  # Rewire
  foreach flop $order { [$flop findITerm SI] disconnect }
  set net $head
  set previous ""
  set previous_gated 1
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    set gated [strip_leaf_gated [[$flop findITerm CLK] getNet]]
    if {$previous ne "" && $leaf ne $previous} {
      incr links_after
      if {$gated && !$previous_gated} { incr ungated_into_gated }
    }
    set previous $leaf
    set previous_gated $gated
  }
  puts "scan order: chain $chain, [llength $order] flops on [llength [array names members]] leaves,\
 [llength $part(0)] of them ungated"
}
puts "scan order: shifts between two leaves $links_before before, $links_after after"
puts "scan order: shifts from an ungated into a gated leaf $ungated_into_gated"

# Buffers and inverters left without a load go, with those ahead of them
set removed 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} { lappend unloaded $inst }
  }
  if {![llength $unloaded]} break
  foreach inst $unloaded {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} { odb::dbNet_destroy $out }
    incr removed
  }
}
puts "scan order: $removed cells without load removed"

# =============================================================================
# scan_order.tcl : scan chains reordered by clock leaf
# =============================================================================
# Sourced by cts.tcl once the tree is built. A shift from one flop to the next
# needs hold buffers whenever the two hang on different leaves, since only a
# shared leaf takes the whole clock path out of the check. Each chain keeps its
# flops, its scan_in net and its lockup latch, and visits its flops leaf by
# leaf, leaves under one parent buffer side by side.

proc scan_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_order_next {net {parity 0} {depth 0}} {
    if {!$parity} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                return [list flop $inst]
            }
            if {$pin eq "D" && [string match DLL* $master]} {
                return [list latch $inst]
            }
        }
    }

    # Repair may have put buffers or pairs of inverters before the next SI
    if {$depth > 8} {
        return none
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
            continue
        }
        set flip [string match INV* $master]
        set found [scan_order_next [[$inst findITerm Y] getNet] [expr {$parity ^ $flip}] [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} {
            return $found
        }
    }
    return none
}

proc scan_order_chain {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set head ""
    while 1 {
        set found [scan_order_next $net]
        lassign $found kind inst
        if {$kind eq "flop"} {
            if {$head eq ""} {
                set head [[$inst findITerm SI] getNet]
            }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        } elseif {$kind eq "latch"} {
            return [list $head $flops $inst]
        } else {
            error "scan_order: chain $chain ends after [llength $flops] flops without its lockup latch"
        }
        if {[llength $flops] > 100000} {
            error "scan_order: chain $chain does not end"
        }
    }
}

set block [ord::get_db_block]
set chains [llength [get_ports {scan_in[*]}]]
set links_before 0
set links_after  0

for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_order_chain $block $chain] head flops latch

    # Leaves and their parents, in the order the chain first meets them
    set index 0
    array unset leaf_sum
    array unset leaf_count
    array unset parent_of
    array unset members
    set previous_leaf ""
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        set leaf_name [$leaf getName]
        if {$previous_leaf ne "" && $leaf_name ne $previous_leaf} {
            incr links_before
        }
        set previous_leaf $leaf_name
        set driver [scan_order_driver $leaf]
        set parent $leaf_name
        if {$driver ne "NULL"} {
            set input [[$driver getInst] findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set parent [[$input getNet] getName]
            }
        }
        set parent_of($leaf_name) $parent
        lappend members($leaf_name) [list $index $flop]
        set leaf_sum($leaf_name) [expr {[info exists leaf_sum($leaf_name)] ? $leaf_sum($leaf_name) + $index : $index}]
        incr index
    }

    array unset parent_sum
    array unset parent_count
    array unset parent_leaves
    foreach leaf [array names members] {
        set parent $parent_of($leaf)
        set count [llength $members($leaf)]
        set parent_sum($parent) [expr {([info exists parent_sum($parent)] ? $parent_sum($parent) : 0) + $leaf_sum($leaf)}]
        set parent_count($parent) [expr {([info exists parent_count($parent)] ? $parent_count($parent) : 0) + $count}]
        lappend parent_leaves($parent) [list [expr {double($leaf_sum($leaf)) / $count}] $leaf]
    }
    set parents {}
    foreach parent [array names parent_sum] {
        lappend parents [list [expr {double($parent_sum($parent)) / $parent_count($parent)}] $parent]
    }

    set order {}
    foreach parent [lsort -real -index 0 [lsort -index 1 $parents]] {
        foreach leaf [lsort -real -index 0 [lsort -index 1 $parent_leaves([lindex $parent 1])]] {
            foreach member [lsort -integer -index 0 $members([lindex $leaf 1])] {
                lappend order [lindex $member 1]
            }
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "scan_order: chain $chain has [llength $flops] flops but [llength $order] in the new order"
    }

    # Rewire
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    [$latch findITerm D] disconnect
    set net $head
    set previous_leaf ""
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        set leaf_name [[[$flop findITerm CLK] getNet] getName]
        if {$previous_leaf ne "" && $leaf_name ne $previous_leaf} {
            incr links_after
        }
        set previous_leaf $leaf_name
    }
    [$latch findITerm D] connect $net
    puts "Scan order: chain $chain, [llength $order] flops on [llength [array names members]] leaves"
}

puts "Scan order: shifts between two leaves $links_before before, $links_after after"

# Buffers and inverters that fed only a scan input before the rewiring are
# left without load, and go, the ones ahead of them with them
set removed 0
while 1 {
    set unloaded {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
            lappend unloaded $inst
        }
    }
    if {![llength $unloaded]} {
        break
    }
    foreach inst $unloaded {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        incr removed
    }
}
puts "Scan order: $removed cells without load removed"

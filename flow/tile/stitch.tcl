# =============================================================================
# stitch.tcl : scan chains by location, after the first placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster $scan_lockup_cell]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Created ahead of the chains, so that each spare flop joins the chain of its
# band like any other flop
source [file join [file dirname [info script]] .. spares.tcl]
set spares [place_spare_groups $block [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
                $spare_columns $spare_rows $clock_net [[$block findBTerm scan_en] getNet]]
puts "Spare cells: [llength $spares] in [expr {$spare_columns * $spare_rows}] groups"

# -----------------------------------------------------------------------------
# Chains by band
# -----------------------------------------------------------------------------
# Chain k runs through the k-th horizontal band of flops, from scan_in[k] on
# the W edge to scan_out[k] on the E edge. Within its band it snakes through
# an odd number of stripes, so that it starts in the west and ends in the east.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}
set flops  [lsort -integer -index 1 $flops]
set chains [llength [get_ports {scan_in[*]}]]
set length [expr {int(ceil(double([llength $flops]) / $chains))}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set y0 [lindex $band 0 1]
    set y1 [lindex $band end 1]
    set stripes [expr {max(1, int(($y1 - $y0) / ($scan_stripe_height * $dbu)))}]
    if {$stripes % 2 == 0} {
        incr stripes
    }
    set stripe_h [expr {max(1.0, double($y1 - $y0 + 1) / $stripes)}]

    set order {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set row {}
        foreach flop $band {
            if {min($stripes - 1, int(([lindex $flop 1] - $y0) / $stripe_h)) == $stripe} {
                lappend row $flop
            }
        }
        set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 0 $row]
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst QN]
    }

    # Lockup latch: open while the clock is low, so the east neighbor's first
    # flop captures the last bit half a cycle after it leaves this chain.
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $clock_net

    # The synthesized output, a buffer of a tie cell, goes with its net.
    # Left in place, that net keeps the port's name beside the chain's end,
    # and the written netlist drives the port twice.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
        $out_bterm disconnect
        set drivers {}
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                lappend drivers [$iterm getInst]
            }
        }
        if {!$loads && ![llength [$old_net getBTerms]]} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $old_net
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $out_bterm connect $out_net
    [$latch findITerm Q] connect $out_net

    set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
    $latch setLocation [expr {[$core xMax] - [$latch_master getWidth] - 2 * $dbu}] [$pin_box yMin]
    $latch setPlacementStatus PLACED

    puts "Scan chain $chain: [llength $order] flops, $stripes stripes"
}

# Tie cells left without a load go
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set used 0
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} {
            continue
        }
        lappend nets $net
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}

global_connect

write_stage

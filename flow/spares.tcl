# =============================================================================
# spares.tcl : spare cell groups for metal-only changes
# =============================================================================

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------
# The kit has no mux, so AO22 stands in for one. The tie drives every input.
set spare_gates {inv  INVx1_ASAP7_75t_L   2
                 nand NAND2x1_ASAP7_75t_L 2
                 nor  NOR2x1_ASAP7_75t_L  2
                 ao22 AO22x1_ASAP7_75t_L  1
                 buf  BUFx2_ASAP7_75t_L   1}
set spare_flop  SDFHx1_ASAP7_75t_L
set spare_tie   TIELOx1_ASAP7_75t_L

proc spare_masters {} {
    set db [ord::get_db]
    set masters [list tie [$db findMaster $::spare_tie] flop [$db findMaster $::spare_flop]]
    foreach {kind name count} $::spare_gates {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $kind$i [$db findMaster $name]
        }
    }
    foreach {kind master} $masters {
        if {$master eq "NULL"} {
            error "spares: no master for $kind"
        }
    }
    return $masters
}

# Area of one group in um2
proc spare_group_area {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set area 0.0
    foreach {kind master} [spare_masters] {
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# -----------------------------------------------------------------------------
# Placement of a group
# -----------------------------------------------------------------------------
# The group takes the first free stretch of its row, searched outward from
# the grid point, that no fixed cell covers. Rows are cut around macros, so a
# stretch inside a row is clear of them.
proc spare_spot {block x y width} {
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)
                            + max(0, [$box xMin] - $x, $x + $width - [$box xMax])}]
        lappend best [list $distance $row]
    }
    set site [[lindex [$block getRows] 0] getSpacing]
    foreach entry [lsort -integer -index 0 $best] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set taken {}
        foreach inst [$block getInsts] {
            if {![$inst isFixed]} {
                continue
            }
            set ibox [$inst getBBox]
            if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} {
                continue
            }
            lappend taken [list [$ibox xMin] [$ibox xMax]]
        }
        set start [expr {[$box xMin] + (max(0, min($x, [$box xMax]) - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site < [$box xMax] - [$box xMin]} {incr step} {
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site}]
                set x1 [expr {$x0 + $width}]
                if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
                    continue
                }
                set clear 1
                foreach span $taken {
                    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    return [list $x0 [$box yMin] [$row getOrient]]
                }
            }
        }
    }
    error "spares: no free row near [expr {double($x) / [$block getDefUnits]}], [expr {double($y) / [$block getDefUnits]}] um"
}

# -----------------------------------------------------------------------------
# Groups on a grid
# -----------------------------------------------------------------------------
# One group at the centre of each cell of a columns x rows grid over the box
# {x0 y0 x1 y1} (dbu). The flop is clocked by clock_net and shifted by
# scan_en_net, and its scan input is left to the stitch. Returns the cells.
proc place_spare_groups {block area columns rows clock_net scan_en_net {region NULL}} {
    lassign $area ax0 ay0 ax1 ay1
    set masters [spare_masters]
    set width 0
    foreach {kind master} $masters {
        incr width [$master getWidth]
    }
    set created {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$ax0 + int(($column + 0.5) * ($ax1 - $ax0) / $columns) - $width / 2}]
            set y [expr {$ay0 + int(($row + 0.5) * ($ay1 - $ay0) / $rows)}]
            lassign [spare_spot $block $x $y $width] x y orient

            set prefix "spare_${column}_${row}"
            set low [odb::dbNet_create $block "${prefix}_low"]
            foreach {kind master} $masters {
                set inst [odb::dbInst_create $block $master "${prefix}_$kind"]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                incr x [$master getWidth]
                if {$region ne "NULL"} {
                    $region addInst $inst
                }
                lappend created $inst
                foreach iterm [$inst getITerms] {
                    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                        continue
                    }
                    set pin [[$iterm getMTerm] getName]
                    if {$kind eq "tie"} {
                        if {[$iterm isOutputSignal]} {
                            $iterm connect $low
                        }
                    } elseif {$kind eq "flop"} {
                        switch $pin {
                            D   { $iterm connect $low }
                            CLK { $iterm connect $clock_net }
                            SE  { $iterm connect $scan_en_net }
                        }
                    } elseif {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                # The flop stays free for the tree builder and the chains
                if {$kind ne "flop"} {
                    $inst setDoNotTouch 1
                }
            }
            $low setDoNotTouch 1
        }
    }
    return $created
}

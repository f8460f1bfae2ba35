# =============================================================================
# clock_gates.tcl : stage clock gates copied by region
# =============================================================================

# Each stage gate clocks registers spread over the whole tile, so its own
# subtree spans the tile and shares only the root with the other stages'.
# Here each gate's registers are cut into groups of nearby registers, and
# each group gets a copy of the gate at its centroid, on the same clock,
# enable and test enable. The tree then reaches the copies through one trunk,
# which registers of all stages in a region share.

# Groups of {iterm x y} of at most $limit, halved along the wider side
proc split_gate_sinks {sinks limit} {
    set count [llength $sinks]
    if {$count <= $limit} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]

    # Groups on each side in proportion, so that all end near the limit
    set groups [expr {($count + $limit - 1) / $limit}]
    set low    [expr {($groups + 1) / 2}]
    set cut    [expr {int(round(double($count) * $low / $groups))}]
    return [concat [split_gate_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                   [split_gate_sinks [lrange $sorted $cut end] $limit]]
}

proc sink_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centroid of the group; detailed placement legalizes it
proc place_at_centroid {inst group} {
    set sx 0
    set sy 0
    foreach sink $group {
        incr sx [lindex $sink 1]
        incr sy [lindex $sink 2]
    }
    set n      [llength $group]
    set master [$inst getMaster]
    $inst setLocation [expr {$sx / $n - [$master getWidth] / 2}] [expr {$sy / $n - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc clone_clock_gates {master_name limit} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set copies 0
    foreach gate $gates {
        $gate swapMaster $master
        set gclk  [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gclk getITerms] {
            if {[$iterm isInputSignal]} {
                lappend sinks [sink_point $iterm]
            }
        }
        set groups [split_gate_sinks $sinks $limit]
        place_at_centroid $gate [lindex $groups 0]

        # The first group stays on the gate
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gclk getName]_copy$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at_centroid $copy $group
            incr copies
        }
    }
    puts "clock gates: [llength $gates] gates, $copies copies added"
}

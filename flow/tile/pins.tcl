# =============================================================================
# pins.tcl : tile pins, lined up with the mirrored and side neighbors
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Nearest track of a layer to a coordinate, in microns
proc snap {layer axis value} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $lines 0]
    set step  [expr {[lindex $lines 1] - $first}]
    set index [expr {round(($value * $dbu - $first) / double($step))}]
    set index [expr {max(0, min([llength $lines] - 1, $index))}]
    return [expr {double([lindex $lines $index]) / $dbu}]
}

proc bus_bits {name} {
    set width [llength [get_ports "$name\[*\]"]]
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc put_pin {name layer x y} {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# -----------------------------------------------------------------------------
# Edge B (north) and edge A (south)
# -----------------------------------------------------------------------------
# Every B-edge output stands one track west of the input that it drives in the
# mirrored neighbor, since MX keeps x. Edge A repeats the columns of edge B:
# each feed-through enters and leaves in one column, and the shared result
# register drives res_a_out and res_b_out from one column.
set in_pitch [expr {double([[$tech findLayer $pin_in_layer] getPitch]) / $dbu}]

set pairs {}
foreach {output input} {res_b_out res_b_in bcast_b_out bcast_b_in vmate_out vmate_in} {
    foreach out_bit [bus_bits $output] in_bit [bus_bits $input] {
        lappend pairs [list $out_bit $in_bit]
    }
}

set mirror_a {bcast_b_out bcast_a_in res_b_out res_a_out res_b_in res_a_fwd}
set step [expr {($core_x1 - $core_x0) / [llength $pairs]}]
set slot 0
set free_a {}
foreach pair $pairs {
    lassign $pair out_bit in_bit
    set x_in  [snap $pin_in_layer x [expr {$core_x0 + ($slot + 0.5) * $step}]]
    set x_out [snap $pin_out_layer x [expr {$x_in - $in_pitch}]]
    put_pin $out_bit $pin_out_layer $x_out $die_h
    put_pin $in_bit  $pin_in_layer  $x_in  $die_h

    set out_bus [regsub {\[.*} $out_bit {}]
    set in_bus  [regsub {\[.*} $in_bit {}]
    set index   [regsub {.*\[(\d+)\]} $out_bit {\1}]
    if {[dict exists $mirror_a $out_bus]} {
        put_pin "[dict get $mirror_a $out_bus]\[$index\]" $pin_out_layer $x_out 0
    }
    if {[dict exists $mirror_a $in_bus]} {
        put_pin "[dict get $mirror_a $in_bus]\[$index\]" $pin_in_layer $x_in 0
    } elseif {$in_bus eq "bcast_b_in"} {
        lappend free_a $x_in
    }
    incr slot
}

# Clock, reset, scan enable and straps take the free M5 columns of edge A at
# the middle of the broadcast.
set singles [concat clk rst_n scan_en [bus_bits pos_x] [bus_bits pos_y]]
set first [expr {([llength $free_a] - [llength $singles]) / 2}]
foreach name $singles x [lrange $free_a $first [expr {$first + [llength $singles] - 1}]] {
    put_pin $name $pin_in_layer $x 0
}

# -----------------------------------------------------------------------------
# Edges W and E
# -----------------------------------------------------------------------------
# Each lane carries a W pin and the E pin that faces it in the tile to the
# east, at the same y.
set lanes {}
foreach west [bus_bits pt_in] east [bus_bits pt_out] {
    lappend lanes [list $west $east]
}
foreach w_in [bus_bits hmate_w_in] e_out [bus_bits hmate_e_out] w_out [bus_bits hmate_w_out] e_in [bus_bits hmate_e_in] {
    lappend lanes [list $w_in $e_out] [list $w_out $e_in]
}

# Chain k is stitched through the k-th horizontal band of flops, so its pins
# stand in the middle of that band.
set scan_lanes {}
foreach west [bus_bits scan_in] east [bus_bits scan_out] {
    lappend scan_lanes [list $west $east]
}
set chains [llength $scan_lanes]
set total  [expr {[llength $lanes] + $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set lanes [linsert $lanes [expr {int(($chain + 0.5) * $total / $chains)}] [lindex $scan_lanes $chain]]
}

set step [expr {($core_y1 - $core_y0) / [llength $lanes]}]
set lane 0
foreach pair $lanes {
    lassign $pair west east
    set y [snap $pin_side_layer y [expr {$core_y0 + ($lane + 0.5) * $step}]]
    put_pin $west $pin_side_layer 0 $y
    put_pin $east $pin_side_layer $die_w $y
    incr lane
}

# -----------------------------------------------------------------------------
# Every port placed
# -----------------------------------------------------------------------------
set missing {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports without a pin: [lrange $missing 0 19]"
}
puts "Pins: [llength $pairs] B-edge pairs, [llength $lanes] side lanes"

write_stage

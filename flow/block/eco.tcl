# ==============================================================================
# eco.tcl : incremental repair of the routed block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] regions.tcl]


# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

extract_corners
read_block_constraints $::env(BLOCK_SDC)
set before [net_pins $block]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# No repair_design, which at global route buffered every net that met its
# limits narrowly
global_route -start_incremental

# ------------------------------------------------------------------------------
# Tile clock pins balanced on the extracted wires
# ------------------------------------------------------------------------------

# The tile tree is balanced on estimates at the clock-tree stage, but the
# router may still send one half net up another channel: in block-21 the
# north half of column 2 went up the channel east of it, 55 um longer, and
# u_tile_r0c2's pin came 41 ps after u_tile_r0c1's at SS. Flat timing bounds
# each pair of neighbor pins to 20 ps at SS and at FF, and the outer tiles'
# channel wire takes as long at both corners while the inner tiles' buffers
# do not, so one corner alone cannot judge a step. A buffer goes ahead of a
# leaf only where it narrows the neighbor pairs over both corners, one at a
# time. Stepping every pin that was 8 ps early at SS took two neighbors 23 ps
# apart at SS, and one pair 22 ps apart at FF. A step is judged by the sum of
# squares of every pair's gap above 10 ps and must not widen the widest pair.
# Judged by the widest pair alone, no step was taken in block-45, where six
# column halves had their inner tile 20 to 23 ps after the outer one at SS,
# since a step closes one pair and the next stays as wide. A step of a single
# outer tile then widened the pair with its row neighbor, so a step may also
# take a whole tile row, one buffer ahead of each of its four leaves.
source [file join [file dirname [info script]] means.tcl]

proc step_ahead {cell name} {
  global block dbu
  set inst  [$block findInst $cell]
  set input [[$inst findITerm A] getNet]
  unset_dont_touch [get_cells $cell]
  unset_dont_touch [get_nets [$input getName]]
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $::clock_step_cell -load_pins [get_pins $cell/A] \
                            -location [list [expr {double($x) / $dbu - 1}] [expr {double($y) / $dbu}]] \
                            -buffer_name $name -net_name ${name}_net]
  set_dont_touch [get_cells $cell]
  set_dont_touch [get_cells [get_full_name $buffer]]
  set_dont_touch [get_nets [$input getName]]
  # A buffer ahead of an outer tile's leaf stays with it in the edge band
  if {[info exists ::band_cell($cell)]} { set ::band_cell([get_full_name $buffer]) 1 }
  return [get_full_name $buffer]
}

# Gaps of every neighbor pair at both corners, from {tile {slow fast}}
# arrivals: inner and outer tile of a column half, and row neighbors
proc neighbor_gaps {arrivals} {
  set gaps {}
  foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
      set tile u_tile_r${row}c$column
      set neighbors {}
      if {$row in {0 2}} { lappend neighbors u_tile_r[expr {$row + 1}]c$column }
      if {$column < 3} { lappend neighbors u_tile_r${row}c[expr {$column + 1}] }
      foreach other $neighbors {
        foreach corner {0 1} {
          lappend gaps [expr {abs([lindex [dict get $arrivals $tile] $corner] - [lindex [dict get $arrivals $other] $corner])}]
        }
      }
    }
  }
  return $gaps
}

# Widest neighbor pair over both corners
proc widest_pair {arrivals} {
  set widest 0.0
  foreach gap [neighbor_gaps $arrivals] { set widest [expr {max($widest, $gap)}] }
  return $widest
}

# Sum of squares of the neighbor gaps above 10 ps over both corners
proc pair_excess {arrivals} {
  set excess 0.0
  foreach gap [neighbor_gaps $arrivals] { set excess [expr {$excess + max(0.0, $gap - 10.0) ** 2}] }
  return $excess
}

proc tile_arrivals {tiles} {
  set arrivals [dict create]
  foreach tile $tiles {
    dict set arrivals $tile [list [pin_arrival $tile/clk slow] [pin_arrival $tile/clk fast]]
  }
  return $arrivals
}

set dbu [$block getDbUnitsPerMicron]
set clock_step_cell BUFx4_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {[string match clk_outer_* [$inst getName]]} { set band_cell([$inst getName]) 1 }
}
set step_count 0
set tiles {}
foreach row {0 1 2 3} {
  foreach column {0 1 2 3} { lappend tiles u_tile_r${row}c${column} }
}

# A step's delay at each corner is measured at the first one; the guess is
# under the kit's BUFx4 at either corner.
set step {20 12}
set measured 0
set arrivals [tile_arrivals $tiles]
puts [format "eco: neighbor pins at most %.1f ps apart before the steps" [widest_pair $arrivals]]
foreach tile $tiles {
  set leaf($tile) [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $tile/clk]] -filter "direction == output"]]]
}

# A move steps the cells in front of a set of tiles: one tile's leaf, the
# four leaves of a tile row, a column half's buffer, or a column pair's
# buffer (block-49: columns 2 and 3 came 18 to 23 ps after columns 0 and 1
# at SS, with the eastern pair's net 20 um longer than the western one's).
# head() is the cell in front of which a node's next step goes.
set moves {}
foreach tile $tiles {
  set head($tile) $leaf($tile)
  lappend moves [list [list $tile] [list $tile]]
}
foreach row {0 1 2 3} {
  set members [lmap column {0 1 2 3} { string cat u_tile_r $row c $column }]
  lappend moves [list $members $members]
}
foreach column {0 1 2 3} {
  foreach {half inner outer} {n 1 0 s 2 3} {
    set head(clk_half_${half}c$column) clk_half_${half}c$column
    lappend moves [list [list clk_half_${half}c$column] [list u_tile_r${inner}c$column u_tile_r${outer}c$column]]
  }
}
foreach {side columns} {west {0 1} east {2 3}} {
  set head(clk_tile_$side) clk_tile_$side
  set members {}
  foreach column $columns {
    foreach row {0 1 2 3} { lappend members u_tile_r${row}c$column }
  }
  lappend moves [list [list clk_tile_$side] $members]
}
for {set round 0} {$round < 16} {incr round} {
  set widest [widest_pair $arrivals]
  set excess [pair_excess $arrivals]
  set chosen ""
  foreach move $moves {
    lassign $move nodes members
    set trial $arrivals
    foreach tile $members {
      lassign [dict get $trial $tile] slow fast
      dict set trial $tile [list [expr {$slow + [lindex $step 0]}] [expr {$fast + [lindex $step 1]}]]
    }
    set trial_excess [pair_excess $trial]
    if {[widest_pair $trial] <= $widest + 0.01 && $trial_excess < $excess - 1.0} {
      set excess $trial_excess
      set chosen $move
    }
  }
  if {$chosen eq ""} break
  lassign $chosen nodes members
  set first [lindex $members 0]
  set before_step [dict get $arrivals $first]
  foreach node $nodes {
    set head($node) [step_ahead $head($node) clk_balance_[incr step_count]]
  }
  set arrivals [tile_arrivals $tiles]
  if {!$measured} {
    set step [lmap now [dict get $arrivals $first] was $before_step { expr {$now - $was} }]
    set measured 1
    puts [format "eco: a step adds %.1f ps at SS and %.1f ps at FF" {*}$step]
  }
  puts [format "eco: a buffer ahead of %s, neighbor pins now at most %.1f ps apart" \
    [join $nodes ", "] [widest_pair $arrivals]]
}

# The clk port feeds the tile tree's root and the strip's tree, each maybe
# behind a chain of step buffers from the clock-tree stage
proc leads_to_tile_root {inst} {
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[$inst getName] eq "clk_tile_root"} { return 1 }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return 0 }
    set inst [lindex $loads 0]
  }
  return 0
}
set strip_first {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  if {![leads_to_tile_root [$iterm getInst]]} { lappend strip_first [[$iterm getInst] getName] }
}
if {[llength $strip_first] != 1} { error "eco: the strip's tree on clk is not one cell: $strip_first" }
set tile_clock_pins [lmap tile $tiles { [$block findInst $tile] findITerm clk }]
set strip_steps 0
# A tile times its strip inputs with no hold budget, so flat timing bounds
# how far the earliest strip register that launches into a tile leads that
# tile's mean, 25 ps at each corner (specification, section 7.2). The tiles'
# steps above move tiles away from the strip: in block-51 a step ahead of
# column 0's north half and one ahead of tile row 3 closed the neighbor
# pairs from 32.1 to 20.3 ps, and flat timing then
# read the strip's launch 26.1 ps ahead of u_tile_r1c0 at SS and 27.2 ps
# ahead of u_tile_r3c3 at FF, while the two trees' means stood 1.4 and 9.8 ps
# apart, under the 8 ps lead on which the means alone would have stepped the
# strip. The strip's tree is therefore stepped while a tile's launch lead is
# 20 ps or more at a corner (this extraction read block-51's leads 5.7 and
# 7.5 ps above flat timing's), and only where the step narrows the worst of
# the tiles' launch leads and the strip mean's trail behind the tiles' mean
# over both corners. The trail stands in the same sum because the tiles'
# channel wire takes as long at FF as at SS, so the strip that leads at FF
# trails at SS: in block-42 a step (about 20 and 12 ps) would have left the
# strip 34.9 ps behind at SS, which took the flat skew at SS from 57.8 to
# 82.2 ps and the res_* output hold in flat timing from 16.2 to 4.1 ps.
set lead_target 20.0
set strip_step {20 12}
# The strip registers behind each tile's input pins, as flat timing takes
# them: every net on a tile pin but the clock and the scan enable
set launch_pins [dict create]
foreach tile $tiles {
  set inputs [get_pins -quiet $tile/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(clk|scan_en)$}]
  set pins {}
  foreach cell [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells -flat] {
    set name [get_full_name $cell]
    if {[string match u_tile_* $name]} continue
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin]} { lappend pins [get_full_name $clock_pin] }
  }
  if {![llength $pins]} { error "eco: no strip register launches into $tile" }
  dict set launch_pins $tile $pins
}
proc launch_leads {scene} {
  global tiles launch_pins
  set insertion [tile_insertion $scene]
  array set arrival {}
  set leads {}
  foreach tile $tiles {
    set earliest 1e9
    foreach pin [dict get $launch_pins $tile] {
      if {![info exists arrival($pin)]} { set arrival($pin) [pin_arrival $pin $scene] }
      set earliest [expr {min($earliest, $arrival($pin))}]
    }
    lappend leads [expr {[pin_arrival $tile/clk $scene] + $insertion - $earliest}]
  }
  tcl::mathfunc::max {*}$leads
}
while {1} {
  set leads {}
  set trails {}
  foreach scene {slow fast} {
    lappend leads [launch_leads $scene]
    lassign [clock_means $scene] strip_mean tile_mean
    lappend trails [expr {$strip_mean - $tile_mean}]
  }
  set lead [tcl::mathfunc::max {*}$leads]
  puts [format "eco: the strip's launch leads a tile by %.1f ps at SS and %.1f ps at FF at most, its mean trails the tiles' by %.1f and %.1f ps" \
    {*}$leads {*}$trails]
  if {$lead < $lead_target || $strip_steps >= 4} break
  set now   [tcl::mathfunc::max {*}$leads {*}$trails]
  set after [tcl::mathfunc::max {*}[lmap value $leads delay $strip_step { expr {$value - $delay} }] \
                                   {*}[lmap value $trails delay $strip_step { expr {$value + $delay} }]]
  puts [format "eco: a step ahead of the strip tree would leave %.1f ps at most, against %.1f ps now" $after $now]
  if {$after >= $now} break
  set strip_first [step_ahead $strip_first clk_balance_[incr step_count]]
  incr strip_steps
}
puts [format "eco: %d buffers ahead of the strip tree, whose launch leads a tile by %.1f ps at most" $strip_steps $lead]
foreach tile $tiles {
  puts [format "eco: %s clock pin at %.1f ps" $tile [pin_arrival $tile/clk]]
}

repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Shift hold in the scan mode's constraints, then the functional ones again
read_sdc $::env(SCAN_SDC)
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_block_constraints $::env(BLOCK_SDC)

# Hold buffers that the earlier stages sized on estimated wires may now be
# larger than hold needs, so setup is repaired once more with them free to
# shrink. No buffer is taken out: the scan_en tree stands under case
# analysis, and in block-06 this repair left 219 pins of it over the slew
# limit.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# A hold buffer can be left driving a long wire (27 fF and 519 ps of slew in
# the first sign-off), so slew and load are repaired once more. The nets on
# tile pins are held: no cell stands in the channels, and buffers on the
# row-channel nets were legalized so far off that setup fell to -530 ps. Both
# modes hold scan_en by case analysis, which leaves its tree without slew in
# the timer (in block-06 one buffer drove 32 SE pins over 266 um at 546 ps),
# so the case analysis is lifted for this repair.
set tile_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfe_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} { lappend tile_nets [$net getName] }
  }
}
set tile_nets [lsort -unique $tile_nets]

# The delay cells serve hold repair only. Left free, this repair sized a
# buffer of a 221 um channel net down to HB1xp67 (388 ps of slew at sign-off
# in block-10). The repair sizes the buffers that it adds on estimated
# wires: one BUFx2 that it put on the scan_en tree drove 234 um once routed,
# at 335 ps of slew in sign-off against the 320 ps limit (block-26 to
# block-28), so it takes nothing weaker than BUFx3 here.
set_dont_use [concat $hold_cells $eco_weak_buffers]
set_dont_touch [get_nets $tile_nets]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $eco_slew_margin
read_block_constraints $::env(BLOCK_SDC)
unset_dont_touch [get_nets $tile_nets]
unset_dont_use $eco_weak_buffers

# That repair also splits routed wires that run over the length limit, with
# no regard to timing: in block-20 it put 1,415 buffers on 1,379 nets and took
# cred_s1 to grp_ready from met to -86 ps. Setup and then hold are repaired
# once more behind it.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
puts "eco: [hold_new_cells] new cells held in their regions"

# Broadcast drivers far from their pins go under them, in the driver region
set moved [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_r[12]c[0-3]$} [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![string match bcast_a_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      set box [$driver getBBox]
      set reach [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) +
                              abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / $dbu}]
      if {$reach <= $eco_pin_reach} continue
      $driver setLocation [expr {$pin_x - [[$driver getMaster] getWidth] / 2}] [$box yMin]
      dict set moved [$driver getName] 1
      puts [format "eco: %s moved under %s/%s, %.1f um from it" [$driver getName] [$inst getName] \
        [[$iterm getMTerm] getName] $reach]
    }
  }
}

# Unchanged cells are locked, so that only new, resized and moved cells move
set kept [place_changed_cells $block $masters $moved]

# ------------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------------

set touched [unroute_touched_nets $block $before]
puts "eco: $kept cells kept in place, $touched nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

write_stage

extract_corners
read_block_constraints $::env(BLOCK_SDC)
set report_parasitics "parasitics extracted"
source [file join [file dirname [info script]] report.tcl]

# ==============================================================================
# eco.tcl : incremental repair of the routed block
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] regions.tcl]

# Pins of each signal net: cell, master and place of every one
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
                         [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

extract_corners
read_sdc $::env(BLOCK_SDC)
set before [net_pins $block]

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# No repair_design, which at global route buffered every net that met its
# limits narrowly
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Shift hold in the scan mode's constraints, then the functional ones again
read_sdc $::env(SCAN_SDC)
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(BLOCK_SDC)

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
# in block-10).
set_dont_use $hold_cells
set_dont_touch [get_nets $tile_nets]
unset_case_analysis [get_ports scan_en]
repair_design
read_sdc $::env(BLOCK_SDC)
unset_dont_touch [get_nets $tile_nets]

# That repair also splits routed wires that run over the length limit, with
# no regard to timing: in block-20 it put 1,415 buffers on 1,379 nets and took
# cred_s1 to grp_ready from met to -86 ps. Setup and then hold are repaired
# once more behind it.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
puts "eco: [hold_new_cells] new cells held in their regions"

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Routes of the touched nets
# ------------------------------------------------------------------------------

# A net is touched when a pin joined or left it, or a cell on it was moved,
# resized or turned. Its wires go, and the router draws it again.
set after   [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: [llength $locked] cells kept in place, $touched nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -verbose 1
check_antennas -report_file $::env(STAGE_OUT).antenna.rpt

write_stage

extract_corners
read_sdc $::env(BLOCK_SDC)
set report_parasitics "parasitics extracted"
source [file join [file dirname [info script]] report.tcl]

# ==============================================================================
# stage.tcl : stage helpers of the tile and block flows
# ==============================================================================
# Sourced by each level's load.tcl.

# extract_parasitics annotates the first corner only, and the fast one was
# then timed without wires: a tile clock pin at 58 ps for 290, and the block's
# ECO put 1,138 hold buffers on 129 endpoints. The wires reach both corners
# through a SPEF, as they do in sign-off.
proc extract_corners {} {
  extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
  if {[info exists ::env(KIT_LIBS_FAST)]} {
    write_spef $::env(STAGE_OUT).spef
    read_spef -corner slow $::env(STAGE_OUT).spef
    read_spef -corner fast $::env(STAGE_OUT).spef
  }
}

proc write_stage {} {
  write_db  $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# Pins of each signal net: cell, master and place of every one. An ECO
# compares them before and after its edits to find the nets to route again.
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

# Cells whose master is unchanged and that were not moved on purpose are
# locked, so that the legalizer moves only new, resized and moved cells.
# Returns how many stayed in place.
proc place_changed_cells {block masters {moved {}}} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName] && ![dict exists $moved $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# A net is touched when a pin joined or left it, or a cell on it was moved,
# resized or turned. Its wires go, and the router draws it again. Returns how
# many nets were touched.
proc unroute_touched_nets {block before} {
  set touched 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

# Hold cells that earlier stages put in on estimated wires and that the routed
# wires no longer need go, one at a time and most slack first: a cell goes
# where the hold slack at its output, less the most that a cell of its master
# delays at FF, still keeps the margin. Port buffers stay. Returns how many
# went.
proc recover_hold_cells {block margin} {
  set most_delay {HB1xp67 14 HB2xp67 21 HB3xp67 27 HB4xp67 34}
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(HB[1-4]xp67)_} $master - kind] || [$inst isDoNotTouch]} continue
    set at_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} { set at_port 1 }
    }
    if {$at_port} continue
    lappend candidates [list [get_property [get_pins [$inst getName]/Y] slack_min] [$inst getName] $kind]
  }
  set removed 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate - name kind
    set slack [get_property [get_pins $name/Y] slack_min]
    if {$slack - [dict get $most_delay $kind] < $margin} continue
    remove_buffers $name
    incr removed
  }
  return $removed
}

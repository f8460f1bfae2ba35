# ==============================================================================
# trial_route.tcl : north row channel routed with the tile abstracts alone
# ==============================================================================

# Only the tiles and the nets that join two tiles of rows 0 and 1 are kept:
# edge B pairs across the row channel, and the mate, pass-through and scan
# nets across the vertical channels of those rows. The south channel is its
# mirror image. The check fails on a DRC violation, overflow, an unrouted net
# or a tile-to-tile net over 20 um.

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Tiles and tile-to-tile nets
# ------------------------------------------------------------------------------

set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set iterms [$net getITerms]
  set north 1
  foreach iterm $iterms {
    if {![regexp {^u_tile_r[01]c} [[$iterm getInst] getName]]} { set north 0 }
  }
  if {!$north || [llength $iterms] < 2 || [llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  incr kept
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfe_tile"} { odb::dbInst_destroy $inst }
}
puts "trial route: $kept tile-to-tile nets in rows 0 and 1"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M7
set routable [check_routability -report_file $out.congestion.rpt]
global_route -allow_congestion -verbose
detailed_route -output_drc $out.drc.rpt -droute_end_iter 20 -no_timing -verbose 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The router writes an empty report when no violation is left.
set violations 0
set report [open $out.drc.rpt]
set text [read $report]
close $report
foreach line [split $text "\n"] {
  if {[string match "*violation type*" $line]} { incr violations }
}
if {!$violations && [string trim $text] ne ""} {
  error "trial route: $out.drc.rpt holds lines that were not read as violations"
}

set congested 0
if {!$routable} {
  set report [open $out.congestion.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "*violation type*" $line]} { incr congested }
  }
  close $report
}

set longest 0
set longest_net ""
set over_limit 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  set length [expr {double([$wire getLength]) / $dbu}]
  if {$length > 20.0} { incr over_limit }
  if {$length > $longest} {
    set longest $length
    set longest_net [$net getName]
  }
}

puts [format "trial route: %d DRC violations" $violations]
puts [format "trial route: global routing %s, %d crowded places" \
  [expr {$routable ? "clean" : "overflowed"}] $congested]
puts [format "trial route: %d nets unrouted" $unrouted]
puts [format "trial route: longest tile-to-tile net %.2f um (%s)" $longest $longest_net]
puts [format "trial route: %d nets over 20 um" $over_limit]

write_def $out.def

if {$violations || !$routable || $unrouted || $over_limit} {
  error "trial route: the row channel does not route clean within 20 um"
}

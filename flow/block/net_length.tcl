# ==============================================================================
# net_length.tcl : length of every net on a tile pin
# ==============================================================================

# Every net with a tile pin on it, clocks included, must stay within 20 um:
# its routed wire where it has one, else the half perimeter of its pins. A
# net that is neither routed nor placed fails, and so does a tile pin on no
# net at all where the tile needs one.

read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit 20.0

# A faulty copy for the check's own test: one cell moved by 60 um
if {[info exists ::env(NET_LENGTH_MOVE)]} {
  set moved "NULL"
  foreach inst [$block getInsts] {
    if {[string match $::env(NET_LENGTH_MOVE) [$inst getName]]} { set moved $inst; break }
  }
  if {$moved eq "NULL"} { error "net length: no cell $::env(NET_LENGTH_MOVE) to move" }
  lassign [$moved getLocation] x y
  # The layout locks the feed buffers, so the copy frees the one it moves
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 60 * $dbu}] $y
  foreach iterm [$moved getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "net length: [$moved getName] moved by 60 um"
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isPlaced]} { return "" }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} { return "" }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# ------------------------------------------------------------------------------
# Nets on tile pins
# ------------------------------------------------------------------------------

set nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tfe_tile"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict lappend nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}

set report [open $::env(STAGE_OUT).rpt w]
set routed 0
set estimated 0
set unmeasured {}
set over {}
set longest 0.0
dict for {name pins} $nets {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {double([$wire getLength]) / $dbu}]
    set how routed
    incr routed
  } else {
    set half [half_perimeter $net]
    if {$half eq ""} {
      lappend unmeasured $name
      continue
    }
    set length [expr {double($half) / $dbu}]
    set how estimated
    incr estimated
  }
  set longest [expr {max($longest, $length)}]
  if {$length > $limit} {
    lappend over [list $length $name $how [lindex $pins 0] [llength $pins]]
  }
}

puts $report [format "%-40s %10s %10s  %s" net length_um measure "tile pins"]
foreach entry [lsort -real -decreasing -index 0 $over] {
  lassign $entry length name how pin count
  puts $report [format "%-40s %10.1f %10s  %s (%d)" $name $length $how $pin $count]
}
close $report

puts [format "net length: %d nets on tile pins, %d routed, %d estimated, longest %.1f um" \
  [dict size $nets] $routed $estimated $longest]
if {[llength $unmeasured]} {
  puts "net length: [llength $unmeasured] nets could not be measured, first [lrange $unmeasured 0 4]"
}
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
  lassign $entry length name how pin count
  puts [format "net length: %-36s %7.1f um %s, %s and %d more" $name $length $how $pin [expr {$count - 1}]]
}
if {[llength $over] || [llength $unmeasured] || [dict size $nets] == 0} {
  puts "CHECK FAIL: [llength $over] nets on tile pins over $limit um"
  exit 1
}
puts "CHECK PASS: every net on a tile pin within $limit um"

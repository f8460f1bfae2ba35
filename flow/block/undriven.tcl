# ==============================================================================
# undriven.tcl : tile inputs without a driver in the block netlist
# ==============================================================================

# Every input of every tile must be driven: by the strip, by a facing tile
# output, or by a tie cell. An input on no net, or on a net with neither a
# cell output nor a block input, is listed and fails the check, and so is a
# placed tie cell more than 20 um from the pin it drives.

# A design already loaded is checked as it stands.
if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(STAGE_IN)
}

set block [ord::get_db_block]

set report [open $::env(STAGE_OUT).rpt w]
puts $report [format "%-14s %8s %8s %8s %8s" tile inputs driven tied undriven]

set total_undriven 0
set missing {}
set far_ties {}
set longest_tie 0.0
set dbu [$block getDbUnitsPerMicron]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tfe_tile"} { lappend tiles [$inst getName] }
}

foreach inst [lsort -dictionary $tiles] {
  set inputs 0
  set driven 0
  set tied 0
  set undriven 0
  foreach iterm [[$block findInst $inst] getITerms] {
    if {[$iterm isSpecial] || ![$iterm isInputSignal]} continue
    incr inputs
    set net [$iterm getNet]
    set source ""
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
          set source [[$driver getMaster] getName]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source port }
      }
    }
    if {$source eq ""} {
      incr undriven
      lappend missing "$inst/[[$iterm getMTerm] getName]"
    } elseif {[string match TIE* $source]} {
      incr tied
      if {[$driver isPlaced]} {
        lassign [$driver getLocation] tx ty
        set pin [$iterm getBBox]
        set distance [expr {(abs($tx - [$pin xMin]) + abs($ty - [$pin yMin])) / double($dbu)}]
        set longest_tie [expr {max($longest_tie, $distance)}]
        if {$distance > 20.0} { lappend far_ties "$inst/[[$iterm getMTerm] getName]" }
      }
    } else {
      incr driven
    }
  }
  puts $report [format "%-14s %8d %8d %8d %8d" $inst $inputs $driven $tied $undriven]
  incr total_undriven $undriven
}

puts $report ""
puts $report "undriven tile inputs: $total_undriven"
foreach pin [lrange $missing 0 49] { puts $report "  $pin" }
puts $report [format "longest tie to pin: %.2f um" $longest_tie]
puts $report "ties over 20 um: [llength $far_ties]"
foreach pin [lrange $far_ties 0 49] { puts $report "  $pin" }
close $report

puts "undriven tile inputs: $total_undriven"
puts [format "longest tie to pin: %.2f um, %d over 20 um" $longest_tie [llength $far_ties]]
if {$total_undriven || [llength $far_ties]} {
  error "undriven: $total_undriven tile inputs without a driver, [llength $far_ties] ties over 20 um"
}

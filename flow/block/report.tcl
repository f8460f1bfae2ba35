# ==============================================================================
# report.tcl : timing, area and utilization of a block stage
# ==============================================================================

set report $::env(STAGE_OUT)

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Behind the tree both corners are loaded, and each figure is the worse of the two.
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
              -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt

report_worst_slack -max -digits 1 >  $report.slack.rpt
report_tns -digits 1              >> $report.slack.rpt
report_worst_slack -min -digits 1 >> $report.slack.rpt

# ------------------------------------------------------------------------------
# Cells and rows
# ------------------------------------------------------------------------------

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set cells    0
set cell_area 0.0
set flops    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match SDF* [$master getName]]} { incr flops }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set summary [open $report.summary w]
puts $summary [format "standard cells      %10d"      $cells]
puts $summary [format "scan flip-flops     %10d"      $flops]
puts $summary [format "cell area           %10.1f um2" $cell_area]
puts $summary [format "row area            %10.1f um2" $row_area]
puts $summary [format "utilization         %10.1f %%"  [expr {100.0 * $cell_area / $row_area}]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  puts $summary "clocks propagated, [expr {[info exists report_parasitics] ? $report_parasitics : {parasitics estimated from placement}}]"
} else {
  puts $summary "clocks ideal (no tree yet), parasitics estimated from placement"
}
close $summary
puts [exec cat $report.slack.rpt $report.summary]

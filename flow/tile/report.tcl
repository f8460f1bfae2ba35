# =============================================================================
# report.tcl : setup timing, cells and area of a stage
# =============================================================================

# Clocks are ideal until the tree is built, so the slack of the placement
# stages leaves out skew and clock latency. Scan flops, clock gates, 5%
# derates and the uncertainties are all in. Routed stages set their own
# parasitics before this report.
if {![info exists report_parasitics_set]} {
    estimate_parasitics -placement
}

set report $::env(STAGE_OUT).rpt
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

set cells 0
set flops 0
set gates 0
set slvt  0
set area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    incr cells
    if {[string match SDF* $name] || [string match DFF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match *_SL $name]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set out [open $report w]
puts $out [format "%-24s %12s" figure value]
puts $out [format "%-24s %12d" cells $cells]
puts $out [format "%-24s %12d" flops $flops]
puts $out [format "%-24s %12d" clock_gates $gates]
puts $out [format "%-24s %12.1f" slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]]
puts $out [format "%-24s %12.1f" cell_area_um2 $area]
puts $out [format "%-24s %12.1f" core_area_um2 $core_area]
puts $out [format "%-24s %12.1f" utilization_pct [expr {100.0 * $area / $core_area}]]
puts $out [format "%-24s %12.1f" wns_ps [sta::worst_slack -max]]
puts $out [format "%-24s %12.1f" tns_ps [sta::total_negative_slack -max]]
puts $out [format "%-24s %12.1f" hold_wns_ps [sta::worst_slack -min]]
puts $out [format "%-24s %12.1f" hold_tns_ps [sta::total_negative_slack -min]]
close $out

report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} \
    -digits 1 >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Report: $report"

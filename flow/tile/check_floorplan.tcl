# =============================================================================
# check_floorplan.tcl : tile starting utilization on the floorplan database
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. spares.tcl]

if {![file exists $::env(STAGE_IN)]} {
    puts "CHECK FAIL: no database $::env(STAGE_IN)"
    exit 1
}
read_db $::env(STAGE_IN)

set db       [ord::get_db]
set block    [ord::get_db_block]
set dbu      [$block getDefUnits]
set failures {}

# -----------------------------------------------------------------------------
# Netlist cells
# -----------------------------------------------------------------------------
# Taps and end caps are inserted by the floorplan, not read from the netlist,
# and carry the source type DIST.
set cell_area 0.0
set cells     0
set flops     0
foreach inst [$block getInsts] {
    if {[$inst getSourceType] eq "DIST"} {
        continue
    }
    set master [$inst getMaster]
    if {[regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
        set master [$db findMaster SDFH${size}_ASAP7_75t_$flavor]
        if {$master eq "NULL"} {
            lappend failures "no scan twin for [[$inst getMaster] getName]"
            continue
        }
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
if {!$cells || !$flops} {
    lappend failures "the database holds $cells netlist cells and $flops flops"
}

# -----------------------------------------------------------------------------
# Spare groups
# -----------------------------------------------------------------------------
set groups     [expr {$spare_columns * $spare_rows}]
set spare_area [expr {$groups * [spare_group_area]}]

# -----------------------------------------------------------------------------
# Core and utilization
# -----------------------------------------------------------------------------
set core        [$block getCoreArea]
set core_w      [expr {double([$core dx]) / $dbu}]
set core_h      [expr {double([$core dy]) / $dbu}]
set core_area   [expr {$core_w * $core_h}]
if {$core_area <= 0} {
    lappend failures "the database has no core"
    set core_area 1.0
}
set utilization [expr {100 * ($cell_area + $spare_area) / $core_area}]

puts [format "Cells: %d, %.1f um2 with %d flops at their scan twins' area" $cells $cell_area $flops]
puts [format "Spares: %d groups, %.1f um2" $groups $spare_area]
puts [format "Core: %.3f x %.3f um, %.1f um2" $core_w $core_h $core_area]
puts [format "Utilization: %.2f%%, band %s%% to %s%%" $utilization {*}$utilization_band]

lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    lappend failures [format "utilization %.2f%% is outside %s%% to %s%%" $utilization $low $high]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
foreach failure $failures {
    puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CHECK PASS"

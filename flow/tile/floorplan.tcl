# =============================================================================
# floorplan.tcl : tile outline, rows, tracks and taps
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(KIT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design $::env(TILE_TOP)
read_sdc $::env(TILE_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# -----------------------------------------------------------------------------
# Cell area with scan flops and hold buffers
# -----------------------------------------------------------------------------
# The swap to scan flops comes after the floorplan, so each flop is counted
# at the area of its scan twin.
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(KIT_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]
set tech       [$db getTech]
set in_pitch   [expr {double([[$tech findLayer $pin_in_layer] getPitch]) / $dbu}]

# The B edge holds one output and one input for every bit that crosses it.
set pairs [llength [get_ports {bcast_b_out[*] res_b_out[*] vmate_out[*]}]]
set pin_wall [expr {$pairs * $pin_pair_tracks * $in_pitch}]

set core_w $tile_core_w
set core_h $tile_core_h
if {$core_w < $pin_wall || abs($core_w / $site_w - round($core_w / $site_w)) > 1e-6
    || abs($core_h / $row_h - round($core_h / $row_h)) > 1e-6} {
    error "tile outline $core_w x $core_h um is off the site grid or narrower than the pin wall"
}

set die_w [expr {$core_w + 2 * $tile_margin}]
set die_h [expr {$core_h + 2 * $tile_margin}]

# -----------------------------------------------------------------------------
# Starting utilization
# -----------------------------------------------------------------------------
# The spare groups come in with the chains, after the first placement, and
# are counted here.
source [file join [file dirname [info script]] .. spares.tcl]
set spare_area  [expr {$spare_columns * $spare_rows * [spare_group_area]}]
set utilization [expr {100 * ($cell_area + $spare_area) / ($core_w * $core_h)}]

puts [format "Tile outline: %.0f um2 of cells (%d flops as scan), %.1f um2 of spares, B-edge pin wall %.1f um" \
          $cell_area $flops $spare_area $pin_wall]
puts [format "Tile outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%%" \
          $core_w $core_h $die_w $die_h $utilization]
lassign $utilization_band low high
if {$utilization < $low || $utilization > $high} {
    error [format "tile utilization %.2f%% is outside %s%% to %s%%" $utilization $low $high]
}

initialize_floorplan -site $::env(KIT_SITE) \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $tile_margin $tile_margin [expr {$tile_margin + $core_w}] [expr {$tile_margin + $core_h}]]
source $::env(KIT_TRACKS_TCL)

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance $tile_tap_pitch -tapcell_master $tile_tap_cell -endcap_master $tile_tap_cell

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

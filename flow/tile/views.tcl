# =============================================================================
# views.tcl : LEF abstract and one corner's Liberty view
# =============================================================================

# With a second corner loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold at the block. Each corner is
# therefore written in a session that reads its libraries alone.
if {[info exists ::env(KIT_LIBS_FAST)]} {
    error "views: KIT_LIBS_FAST is set, and a view takes one corner a session"
}

# write_timing_model counts a port's driving cell into every arc of the view.
# The constraints leave it out where TILE_VIEWS is set.
if {![info exists ::env(TILE_VIEWS)]} {
    error "views: TILE_VIEWS is not set, so the ports would take a driving cell"
}

source [file join [file dirname [info script]] load.tcl]

extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
read_sdc $::env(TILE_SDC)
write_timing_model -library_name [file tail $::env(STAGE_OUT)] \
    -cell_name $::env(TILE_TOP) $::env(STAGE_OUT).lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

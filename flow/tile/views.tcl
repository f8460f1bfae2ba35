# =============================================================================
# views.tcl : LEF abstract and one corner's Liberty view
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
read_sdc $::env(TILE_SDC)
write_timing_model -library_name [file tail $::env(STAGE_OUT)] \
    -cell_name $::env(TILE_TOP) $::env(STAGE_OUT).lib

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

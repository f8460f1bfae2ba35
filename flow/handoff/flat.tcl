# ==============================================================================
# flat.tcl : block and tiles linked flat with their parasitics
# ==============================================================================

read_verilog $::env(HANDOFF_TILE_NETLIST)
read_verilog $::env(HANDOFF_BLOCK_NETLIST)
if {![link_design -hier -no_black_boxes sculptor_tfe]} {
  error "link_design: sculptor_tfe did not link"
}

set tiles [get_cells -filter "ref_name == tfe_tile"]
if {[llength $tiles] != 16} {
  error "[llength $tiles] tfe_tile instances, 16 expected"
}

read_spef $::env(HANDOFF_BLOCK_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(HANDOFF_TILE_SPEF)
}

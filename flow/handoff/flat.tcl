# ==============================================================================
# flat.tcl : block and tiles linked flat with their parasitics
# ==============================================================================

source [file join [file dirname [info script]] .. flat link.tcl]
set tiles [link_flat $::env(HANDOFF_TILE_NETLIST) $::env(HANDOFF_BLOCK_NETLIST) \
             $::env(HANDOFF_BLOCK_SPEF) $::env(HANDOFF_TILE_SPEF)]

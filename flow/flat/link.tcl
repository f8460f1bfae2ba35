# ==============================================================================
# link.tcl : block and tiles linked flat with their parasitics
# ==============================================================================
# Sourced by flat timing, the census and the hand-off once the libraries of
# one corner are read. The tiles are found by name, since strip buffers beside
# them are named u_tile_r0c0_14627 and so on.

# Returns the names of the 16 tiles, row by row
proc link_flat {tile_netlist block_netlist block_spef tile_spef} {
  read_verilog $tile_netlist
  read_verilog $block_netlist
  if {![link_design -hier -no_black_boxes sculptor_tfe]} {
    error "link_design: sculptor_tfe did not link"
  }

  set tiles {}
  foreach row {0 1 2 3} {
    foreach col {0 1 2 3} {
      set name u_tile_r${row}c${col}
      if {[get_property [get_cells $name] ref_name] ne "tfe_tile"} {
        error "$name is no tfe_tile"
      }
      lappend tiles $name
    }
  }
  set count [llength [get_cells -filter "ref_name == tfe_tile"]]
  if {$count != 16} {
    error "$count tfe_tile instances, 16 expected"
  }

  read_spef $block_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }
  return $tiles
}

# =============================================================================
# sim_netlist.tcl : netlist and DEF of one layout database
# =============================================================================

read_db $::env(STAGE_IN)

# Both from the same read, so that the chains traced in the DEF are the
# netlist's
write_verilog $::env(STAGE_OUT).v
write_def $::env(STAGE_OUT).def

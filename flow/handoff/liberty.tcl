# ==============================================================================
# liberty.tcl : the block's timing view at one corner
# ==============================================================================

# One corner a session, so that no view takes another corner's delays
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source [file join [file dirname [info script]] flat.tcl]

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The constraints' set_load on the ports is timed wrongly until their
# parasitics are read again.
read_spef $::env(HANDOFF_BLOCK_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIB_NAME) -cell_name sculptor_tfe $::env(HANDOFF_LIB)

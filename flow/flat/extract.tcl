# ==============================================================================
# extract.tcl : one level's final wires to a SPEF
# ==============================================================================

read_db $::env(FLAT_DB)

# The via resistances of the kit's RC file change the extracted networks, and
# the flow's final stages extract with them set.
source $::env(KIT_RC_TCL)

extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(FLAT_SPEF)

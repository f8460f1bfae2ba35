# =============================================================================
# repair.tcl : port buffers and electrical repair after global placement
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement

# Electrical repair needs no SLVT, which is kept for timing
set_dont_use {*_ASAP7_75t_SL}

# Every port that switches gets a buffer of its own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

write_stage

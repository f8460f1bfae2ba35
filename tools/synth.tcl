# =============================================================================
# synth.tcl : synthesis of one partition at the slow corner
# =============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_CELL_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# SLVT costs leakage, so it is priced well above LVT and is taken only on
# paths that miss the clock without it.
set_layout_estimate -figures {leak_price 0.5}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop and polarity, so that the
# sign-off RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------
read_rtl -top $top {*}[lmap dir $::env(SYNTH_INCLUDE) {list -include $dir}] $::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Port delays count from the mean clock arrival at the registers, so the
# clock tree neither shortens input paths nor lengthens output paths. A
# latency of 0 keeps the estimate from counting the tree at the ports.
set_clock_latency 0 [all_clocks]

# Clock gates that the RTL instantiates stay as written, the always-enabled
# ones included.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.rpt

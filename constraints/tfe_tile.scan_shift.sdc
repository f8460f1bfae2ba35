# =============================================================================
# tfe_tile.scan_shift.sdc : tile constraints, scan shift mode
# =============================================================================
# Times in ps, capacitances in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
set period 10000

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift: every scan flop takes its scan input and every clock gate is held
# open through its test enable. Capture is timed in the func mode.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
# The tile's timing views are written with TILE_VIEWS set, because a driving
# cell would be counted into every arc of the view.
if {![info exists ::env(TILE_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# -----------------------------------------------------------------------------
# Partition budgets
# -----------------------------------------------------------------------------
# A register to its pin, in the sending partition
set launch 150
# 10 um of plain channel: about 1 ps of wire by Elmore, the rest for slew
set channel 20
# A to B or B to A, pin to pin
set feed 150
# Setup slack kept in hand on the quad-mate exchange
set mate_slack 150
# Hold budget of a neighbor input: how far ahead of this tile's mean clock
# arrival the neighbor's data may reach the pin (specification, section 7).
# The 8 ps of hold uncertainty, this tile's own capture clock and its derates
# are added by the check itself.
set hold_inside 34
# The pass-through splits the same budget between the sending tile, which
# holds pt_out that long after its mean arrival (the check adds 8 ps), and the
# receiving one: 22 + 8 + 22 = 52 against the 52 ps at SS.
set hold_sending 22
set hold_receiving 22
# A register to its pt_out pin, with that padding at SS
set launch_held 250

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Strip and die-edge band (A edge, straps)
set strip_inputs [get_ports {bcast_a_in[*] rst_n scan_en pos_x[*] pos_y[*]}]
set_input_delay {*}$outside -max $launch $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

# The core reset leaves one synchronizer at the strip's centre for all 16
# tiles, so the block keeps most of the cycle for it: 800 ps, and the tile
# takes it to its register within the rest. At 850 ps the tile's reset
# register, clocked 32 ps ahead of the mean, had no room left for hold.
set reset_arrival 800
set_input_delay {*}$outside -max $reset_arrival [get_ports rst_n]

# Broadcast into an outer tile: strip launch, inner feed-through, channel
# 150 + 150 + 20 = 320. Its data comes from the strip's launch registers like
# bcast_a_in's, and flat timing bounds how far they lead this tile's own mean
# (section 7.2), so it takes the strip inputs' hold budget.
set_input_delay {*}$outside -max [expr {$launch + $feed + $channel}] [get_ports {bcast_b_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bcast_b_in[*]}]

# Inner result into the outer tile: 150 + 20 = 170
set_input_delay {*}$outside -max [expr {$launch + $channel}] [get_ports {res_b_in[*]}]
set_input_delay {*}$outside -min [expr {-$hold_inside}] [get_ports {res_b_in[*]}]

# Quad-mate exchange: neighbor's register and channel, plus the planned slack
# 150 + 20 + 150 = 320
set mate_inputs [get_ports {vmate_in[*] hmate_w_in[*] hmate_e_in[*]}]
set_input_delay {*}$outside -max [expr {$launch + $channel + $mate_slack}] $mate_inputs
set_input_delay {*}$outside -min [expr {-$hold_inside}] $mate_inputs

# Pass-through from the west neighbor, padded there in part: 250 + 20 = 270.
# Column 0 takes the block's pt_in port, 550 ps into the cycle, which binds.
set pt_port 550
set_input_delay {*}$outside -max [expr {max($launch_held, $pt_port) + $channel}] [get_ports {pt_in[*]}]
set_input_delay {*}$outside -min [expr {-$hold_receiving}] [get_ports {pt_in[*]}]

# Scan chain from the west neighbor, whose lockup latch launches on the
# falling edge: 150 + 20 = 170 after it. The half cycle covers hold.
set_input_delay {*}$outside -clock_fall -max [expr {$launch + $channel}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports {scan_in[*]}]

# Registered outputs: 10000 - 150 = 9850
set registered_outputs [get_ports {res_a_out[*] res_b_out[*] vmate_out[*] hmate_w_out[*] hmate_e_out[*]}]
set_output_delay {*}$outside -max [expr {$period - $launch}] $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Pass-through to the east neighbor: 10000 - 250 = 9750, held for 22 ps
set_output_delay {*}$outside -max [expr {$period - $launch_held}] [get_ports {pt_out[*]}]
set_output_delay {*}$outside -min [expr {-$hold_sending}] [get_ports {pt_out[*]}]

# Chain ends: the lockup latch opens on the falling edge, and the east
# neighbor captures on the next rising one: 10000 / 2 - 150 = 4850
set_output_delay {*}$outside -max [expr {$period / 2 - $launch}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Broadcast feed-through A to B: 10000 - 150 - 150 = 9700
set_output_delay {*}$outside -max [expr {$period - $launch - $feed}] [get_ports {bcast_b_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bcast_b_out[*]}]

# Result feed-through B to A: 10000 - 170 - 150 = 9680. No register of this tile
# captures res_b_in, so the hold margin that its minimum delay takes off is
# given back here, and the feed-through is held to its own delay.
set_output_delay {*}$outside -max [expr {$period - $launch - $channel - $feed}] [get_ports {res_a_fwd[*]}]
set_output_delay {*}$outside -min $hold_inside [get_ports {res_a_fwd[*]}]

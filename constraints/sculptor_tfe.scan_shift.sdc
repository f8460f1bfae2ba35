# ==============================================================================
# sculptor_tfe.scan_shift.sdc : block constraints, scan shift mode
# ==============================================================================

# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode and constants
# ------------------------------------------------------------------------------

# Scan enable held high: every register shifts, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# An outer tile's bcast_a_in is tied low and its bcast_b_out is a plain
# feed-through of it, so bcast_b_out is constant. The tile's timing view has
# no function to carry the tie through, so the constant is stated here, and
# the inner tiles' unused bcast_b_in are not left as unclocked endpoints.
set_case_analysis 0 [get_pins {u_tile_r0c*/bcast_b_out[*] u_tile_r3c*/bcast_b_out[*]}]

# ------------------------------------------------------------------------------
# Drive, load and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The coefficient SRAM has a typical view only, so its own delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# clk : group input (west)
# ------------------------------------------------------------------------------

# The functional ports keep their functional budgets, so that no port is left
# unconstrained while the chains shift.

set core [at_mean_arrival clk]

set_input_delay  {*}$core -max 450 [get_ports {grp_valid grp_x* grp_y* grp_prim* grp_cov*}]
set_input_delay  {*}$core -min 0   [get_ports {grp_valid grp_x* grp_y* grp_prim* grp_cov*}]
set_output_delay {*}$core -max 450 [get_ports grp_ready]
set_output_delay {*}$core -min 0   [get_ports grp_ready]

# ------------------------------------------------------------------------------
# clk : coefficient writes (east)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 500 [get_ports {cw_valid cw_set* cw_beat* cw_data*}]
set_input_delay  {*}$core -min 0   [get_ports {cw_valid cw_set* cw_beat* cw_data*}]
set_output_delay {*}$core -max 500 [get_ports cw_ready]
set_output_delay {*}$core -min 0   [get_ports cw_ready]

# ------------------------------------------------------------------------------
# clk : results and credits (north and south)
# ------------------------------------------------------------------------------

set_output_delay {*}$core -max 400 [get_ports res_*]
set_output_delay {*}$core -min 0   [get_ports res_*]

set_input_delay  {*}$core -max 400 [get_ports {cred_n0 cred_n1 cred_s0 cred_s1}]
set_input_delay  {*}$core -min 0   [get_ports {cred_n0 cred_n1 cred_s0 cred_s1}]
set_output_delay {*}$core -max 400 [get_ports cred_open]
set_output_delay {*}$core -min 0   [get_ports cred_open]

# ------------------------------------------------------------------------------
# clk : pass-through (west in, east out)
# ------------------------------------------------------------------------------

set_input_delay  {*}$core -max 550 [get_ports pt_in*]
set_input_delay  {*}$core -min 0   [get_ports pt_in*]
set_output_delay {*}$core -max 550 [get_ports pt_out*]
set_output_delay {*}$core -min 0   [get_ports pt_out*]

# ------------------------------------------------------------------------------
# clk : scan chains 0 to 19
# ------------------------------------------------------------------------------

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 4000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ------------------------------------------------------------------------------
# ring_clk : register ring (west in, east out)
# ------------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data* ring_id*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data* ring_id*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# ------------------------------------------------------------------------------
# ring_clk : scan chain 20
# ------------------------------------------------------------------------------

set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[20]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[20]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n enters only the two-flop synchronizer of the core. The bound of one
# clk period keeps the pin-to-first-stage wire short. Hold has no meaning on
# an asynchronous pin, so it is removed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n enters only the two-flop synchronizer of the ring, bounded by one
# ring_clk period for the same reason.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------------------------
# Crossing ring_clk to clk : settings vector and update toggle
# ------------------------------------------------------------------------------

# The settings vector changes only at a ring edge where the toggle flips, and
# then holds for at least one ring cycle. The core copies it 2 clk cycles after
# the synchronized edge, and one clk period bounds both the vector and the
# toggle, so that copy takes a settled vector. The core's snapshot at its own
# release can meet a change, and is then replaced by the toggle's copy before
# any group is accepted. Hold is removed because no copy that a group uses is
# taken near the edge that launched the vector.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

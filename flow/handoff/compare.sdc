# ==============================================================================
# compare.sdc : port paths timed alike on the flat block and its view
# ==============================================================================

# Times in ps, loads in fF. Every port delay is 0 against the clock at its
# pin, so that a path's slack is the cycle less its arc or check.

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]

set_case_analysis 0 [get_ports scan_en]

set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]

# The block's derates. The view carries them inside its checks and takes them
# on its delay arcs, as the chip will apply them.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set srams [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late  1.10 $srams
}

# ------------------------------------------------------------------------------
# Port delays by clock
# ------------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data* ring_id* scan_in[20]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[20]}]
set core_inputs  {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}
      && $port ni $ring_inputs} {
    lappend core_inputs $port
  }
}
set core_outputs {}
foreach port [all_outputs] {
  if {$port ni $ring_outputs} {
    lappend core_outputs $port
  }
}

set_input_delay  0 -clock clk      $core_inputs
set_output_delay 0 -clock clk      $core_outputs
set_input_delay  0 -clock ring_clk $ring_inputs
set_output_delay 0 -clock ring_clk $ring_outputs

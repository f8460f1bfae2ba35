# ==============================================================================
# compare.tcl : port paths of the flat block or of its timing view
# ==============================================================================

set corner $::env(HANDOFF_CORNER)

if {$::env(HANDOFF_SIDE) eq "flat"} {
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  source [file join [file dirname [info script]] flat.tcl]
} else {
  read_liberty $::env(HANDOFF_BLOCK_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  if {![link_design handoff_wrapper]} {
    error "link_design: handoff_wrapper did not link"
  }
}

read_sdc $::env(HANDOFF_COMPARE_SDC)

# ------------------------------------------------------------------------------
# Port paths by group
# ------------------------------------------------------------------------------

set groups {
  pt_in   {pt_in[0] pt_in[63] pt_in[64] pt_in[127] pt_in[128] pt_in[191] pt_in[192] pt_in[255]}
  pt_out  {pt_out[0] pt_out[63] pt_out[64] pt_out[127] pt_out[128] pt_out[191] pt_out[192] pt_out[255]}
  result  {res_n0_valid res_n0_data[0] res_n1_data[439] res_s0_data[220] res_s1_valid res_s1_data[109]
           cred_open cred_n0 cred_s1}
  coef    {cw_valid cw_set[0] cw_set[6] cw_beat[1] cw_data[0] cw_data[64] cw_data[127] cw_ready}
  ring    {ring_in_valid ring_in_data[0] ring_in_data[31] ring_id[0] ring_id[5]
           ring_out_valid ring_out_data[0] ring_out_data[31]}
  group   {grp_valid grp_x[0] grp_y[11] grp_prim[6] grp_cov[15] grp_ready}
}

# A path that starts or ends at an SRAM rests on its typical-only view
proc sram_end {path} {
  foreach end [list [$path startpoint] [$path pin]] {
    set pin [get_pins -quiet [get_full_name $end]]
    if {$pin ne "" && [get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_128x64"} {
      return 1
    }
  }
  return 0
}

set report [open $::env(HANDOFF_REPORT) w]
foreach {group ports} $groups {
  foreach name $ports {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay $side $port \
                          -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts $report "compare: $corner $group $name $delay none"
      } else {
        set slack [format %.1f [expr {[$path slack] * 1e12}]]
        set mark [expr {[sram_end $path] ? "sram" : "-"}]
        puts $report "compare: $corner $group $name $delay $slack $mark [get_full_name [$path startpoint]] [get_full_name [$path pin]]"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Latency of the budgets' reference registers
# ------------------------------------------------------------------------------

# The block's port budgets count from these registers' clock pins, midway
# between their early and late arrival, so the chip's port delays at the
# block's pins are the budgets plus these latencies.
if {$::env(HANDOFF_SIDE) eq "flat"} {
  set references {}
  set stream [open $::env(HANDOFF_BLOCK_SDC)]
  while {[gets $stream line] >= 0} {
    if {[regexp {\-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $stream
  if {[dict size $references] != 2} {
    error "[dict size $references] clocks with a reference register in $::env(HANDOFF_BLOCK_SDC), 2 expected"
  }
  dict for {clock name} $references {
    with_output_to_variable text {report_arrival -digits 6 [get_pins $name]}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising $clock arrival at $name"
    }
    puts $report [format "latency: %s %s %.1f %s" $corner $clock [expr {($early + $late) / 2}] $name]
  }
}
close $report

# ==============================================================================
# smoke.tcl : two units chained on the pass-through, from their views
# ==============================================================================

set corner $::env(HANDOFF_CORNER)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(HANDOFF_BLOCK_LEF)
read_liberty $::env(HANDOFF_BLOCK_LIB)
read_verilog $::env(HANDOFF_CHAIN)
link_design handoff_chain
foreach unit {u_unit0 u_unit1} {
  if {[get_property [get_cells $unit] ref_name] ne "sculptor_tfe"} {
    error "$unit is no sculptor_tfe"
  }
}
read_sdc $::env(HANDOFF_SMOKE_SDC)

set report [open $::env(HANDOFF_REPORT) w]
set failures 0

# ------------------------------------------------------------------------------
# Every port bit on a timed path
# ------------------------------------------------------------------------------

set untimed {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk ring_clk rst_n ring_rst_n scan_en}} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  if {[llength [find_timing_paths -path_delay max $side $port -group_path_count 1]] == 0} {
    lappend untimed $name
  }
}
puts $report "smoke: $corner [llength [get_ports *]] top ports, [llength $untimed] without a timed path"
if {[llength $untimed]} {
  puts $report "smoke: $corner untimed [lrange $untimed 0 9]"
  incr failures
}

# ------------------------------------------------------------------------------
# Worst slack by group
# ------------------------------------------------------------------------------

set groups [list \
  link     [list -through [get_pins {u_unit1/pt_in[*]}]] \
  pt_in    [list -from [get_ports unit0_pt_in*]] \
  pt_out   [list -to [get_ports unit1_pt_out*]] \
  result   [list -to [get_ports {unit*_res_* unit*_cred_open}]] \
  credit   [list -from [get_ports unit*_cred_*]] \
  group    [list -from [get_ports unit*_grp_*]] \
  ready    [list -to [get_ports {unit*_grp_ready unit*_cw_ready}]] \
  coef     [list -from [get_ports unit*_cw_*]] \
  ring_in  [list -from [get_ports {unit*_ring_in* unit*_ring_id*}]] \
  ring_out [list -to [get_ports unit*_ring_out*]] \
  scan_in  [list -from [get_ports unit*_scan_in*]] \
  scan_out [list -to [get_ports unit*_scan_out*]]]

foreach {group selection} $groups {
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      puts $report "smoke: $corner $check $group none"
      incr failures
      continue
    }
    set slack [expr {[$path slack] * 1e12}]
    puts $report [format "smoke: %s %s %s %.1f ps from %s to %s" $corner $check $group $slack \
                    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
    if {$slack < 0} {
      incr failures
    }
  }
}

puts $report "smoke: $corner $failures failures"
close $report

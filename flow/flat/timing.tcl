# ==============================================================================
# timing.tcl : block and tiles timed flat, one corner
# ==============================================================================

set corner $::env(FLAT_CORNER)
set report [open $::env(FLAT_REPORT) w]

proc figure {text} {
  puts $::report "flat: $::corner $text"
  flush $::report
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
if {![link_design -hier -no_black_boxes sculptor_tfe]} {
  error "link_design: sculptor_tfe did not link"
}

# Strip buffers beside the tiles are named u_tile_r0c0_14627 and so on, so
# the tiles are named one by one.
set tiles {}
foreach row {0 1 2 3} {
  foreach col {0 1 2 3} {
    set tile [get_cells u_tile_r${row}c${col}]
    if {[get_property $tile ref_name] ne "tfe_tile"} {
      error "u_tile_r${row}c${col} is no tfe_tile"
    }
    lappend tiles $tile
  }
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $::env(FLAT_BLOCK_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {![[sta::find_clock clk] is_propagated]} {
  error "clk is not propagated after the constraints"
}

# Port delays count from the register nearest the mean arrival, here taken
# over the tiles' registers too, so the one chosen is printed.
puts $report "flat: $corner reference clk [get_full_name [lindex [at_mean_arrival clk] end]]"

# The constraints' set_load on the ports is timed wrongly until their
# parasitics are read again, so the block's file is read a second time.
read_spef $::env(FLAT_BLOCK_SPEF)

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

# A driver without loads (a half adder's unused carry) has no wire to
# annotate, so only the drivers with loads count against the check.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation printed no counts"
}
set loaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded
    puts "unannotated with loads: $name"
  }
}
figure "parasitics $unannotated unannotated drivers $loaded with loads $partial partial"

# ------------------------------------------------------------------------------
# Tile-to-tile path groups
# ------------------------------------------------------------------------------

proc tile_pins {ports} {
  set patterns {}
  foreach tile $::tiles {
    foreach port $ports {
      lappend patterns "[get_full_name $tile]/$port\[*\]"
    }
  }
  get_pins $patterns
}

# A tile's output and the next tile's input lie on one wire, where two
# -through lists in a row find nothing, so each group is named by the
# receiving pins alone. Only other tiles drive them, and the worst path's
# ends are printed to show it.
set mate_in  [tile_pins {vmate_in hmate_w_in hmate_e_in}]
set bcast_in [tile_pins bcast_b_in]
set res_in   [tile_pins res_b_in]
set res_fwd  [tile_pins res_a_fwd]
set pt_in    {}
set pt_west  {}
foreach tile $tiles {
  if {[string match *c0 [get_full_name $tile]]} {
    lappend pt_west {*}[get_pins "[get_full_name $tile]/pt_in\[*\]"]
  } else {
    lappend pt_in {*}[get_pins "[get_full_name $tile]/pt_in\[*\]"]
  }
}

# Worst slack and failing endpoints of the paths through each list in turn
proc group_figure {check name throughs} {
  set side [dict get {setup max hold min} $check]
  set through_args {}
  foreach pins $throughs {
    lappend through_args -through $pins
  }
  set limit 500000
  set ends [find_timing_paths -path_delay $side {*}$through_args \
              -group_path_count $limit -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    figure "$check $name none"
    return
  }
  if {[llength $ends] >= $limit} {
    error "$name: $limit paths or more, the count would be cut"
  }
  set worst ""
  set failing {}
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < [$worst slack]} {
      set worst $end
    }
    if {$slack < 0} {
      dict set failing [get_full_name [$end pin]] 1
    }
  }
  set from [get_full_name [$worst startpoint]]
  set to   [get_full_name [$worst pin]]
  figure "$check $name [ps [$worst slack]] ps [dict size $failing] endpoints, of [llength $ends] timed, worst from $from to $to"
  report_checks -path_delay $side {*}$through_args -group_path_count 1 -digits 1 \
    -fields {slew cap fanout} >> $::env(FLAT_PATHS)
}

set check [dict get {SS setup FF hold} $corner]
group_figure $check quad-mate          [list $mate_in]
group_figure $check feed-through-bcast [list $bcast_in]
group_figure $check feed-through-res   [list $res_in $res_fwd]
group_figure $check pass-through       [list $pt_in]
group_figure $check pass-through-port  [list [get_ports {pt_in[*]}] $pt_west]

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

# Register to register across the hierarchy. A path from or to a block port
# counts from the register nearest the mean clock arrival, which flat is a
# tile register and at the block's sign-off a strip register, so the port
# paths are shown here and judged by that sign-off.
set registers [all_registers]
foreach {check side} {setup max hold min} {
  foreach {scope scope_args} [list registers [list -from $registers -to $registers] \
                                   ports-in  [list -from [all_inputs]] \
                                   ports-out [list -to [all_outputs]]] {
    set ends [find_timing_paths -path_delay $side {*}$scope_args -slack_max 0 \
                -group_path_count 100000 -endpoint_path_count 1]
    set worst [lindex [find_timing_paths -path_delay $side {*}$scope_args -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      figure "$check $scope none"
      continue
    }
    set from [get_full_name [$worst startpoint]]
    set to   [get_full_name [$worst pin]]
    set line "$check $scope [ps [$worst slack]] ps [llength $ends] endpoints, worst from $from to $to"
    if {$scope eq "registers"} {
      figure $line
      report_checks -path_delay $side {*}$scope_args -group_path_count 1 -digits 1 \
        -fields {slew cap fanout} >> $::env(FLAT_PATHS)
    } else {
      puts $report "flat: $corner part $line"
    }
  }
}

# ------------------------------------------------------------------------------
# Core clock skew
# ------------------------------------------------------------------------------

# Each pin's arrival is the mean of its early and late arrival of the rising
# clk edge, so that the derates do not count as skew.
proc rising_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* clk ^ (clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] != 2} {
    error "[get_full_name $pin]: no propagated rising clk arrival"
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc spread {arrivals} {
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  return "[ps [expr {$late - $early}]] ps over [expr {[llength $ranked] / 2}] pins, earliest $early_pin [ps $early] ps, latest $late_pin [ps $late] ps"
}

set tile_names [lmap tile $tiles { get_full_name $tile }]
set parts {tiles {} strip {} srams {}}
# all_registers finds the SRAM's read clock, which drives its outputs, and
# not its write clock, so both are taken from the SRAMs themselves.
set srams [get_cells -filter "ref_name == fakeregfile_128x64"]
if {![llength $srams]} {
  error "no fakeregfile_128x64 found"
}
foreach pin [get_pins -of_objects $srams -filter "name == rclk || name == wclk"] {
  dict set parts srams [get_full_name $pin] [rising_arrival $pin]
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $parts srams $name]} continue
  set part [expr {[lindex [split $name /] 0] in $tile_names ? "tiles" : "strip"}]
  dict set parts $part $name [rising_arrival $pin]
}

# Review R10 bounds the skew among registers, whose hold budgets it sets. The
# SRAMs' clock pins are put early on purpose, for their read paths, which the
# slack figures above time. They are shown as a part of their own and left out
# of the skew.
figure "skew clk [spread [dict merge [dict get $parts tiles] [dict get $parts strip]]]"
dict for {part arrivals} $parts {
  puts $report "flat: $corner part $part [spread $arrivals]"
}

close $report

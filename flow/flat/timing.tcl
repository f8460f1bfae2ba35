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
# Libraries, netlists and parasitics
# ------------------------------------------------------------------------------

# One corner a session, so that no view takes another corner's delays
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

source [file join [file dirname [info script]] link.tcl]
set tiles [lmap name [link_flat $::env(FLAT_TILE_NETLIST) $::env(FLAT_BLOCK_NETLIST) \
                        $::env(FLAT_BLOCK_SPEF) $::env(FLAT_TILE_SPEF)] { get_cells $name }]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1

# The block's port delays are left out of the constraints and set again from
# the sign-off budgets below, against the mean that sign-off counts from. An
# input delay that has a reference pin can't be replaced safely, so it is
# never set twice.
set sdc_text [read [set stream [open $::env(FLAT_SDC)]]][close $stream]
set ports_free [file join [file dirname $::env(FLAT_REPORT)] $corner.func.sdc]
set stream [open $ports_free w]
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
    puts $stream $line
  }
}
close $stream
read_sdc $ports_free
if {![[sta::find_clock clk] is_propagated]} {
  error "clk is not propagated after the constraints"
}

# The register nearest the mean arrival over every register, tiles' too,
# is printed to compare with the block's sign-off, where the tiles are macros.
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
# Clock arrivals
# ------------------------------------------------------------------------------

with_output_to_variable ignored {
  report_worst_slack -max
  report_worst_slack -min
}

# Each pin's arrival is the mean of its early and late arrival of the rising
# clock edge, so that the derates do not count as skew.
proc rising_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {min {} max {}}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $clock ^ (clock prop)*" [$path tag]]} {
        dict lappend times $side [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength [dict get $times min]] || ![llength [dict get $times max]]} {
    error "[get_full_name $pin]: no propagated rising $clock arrival"
  }
  expr {([tcl::mathfunc::min {*}[dict get $times min]] + [tcl::mathfunc::max {*}[dict get $times max]]) / 2}
}

set tile_names [lmap tile $tiles { get_full_name $tile }]

proc location {name} {
  set top [lindex [split $name /] 0]
  expr {$top in $::tile_names ? $top : "strip"}
}

# all_registers finds the SRAM's read clock, which drives its outputs, and
# not its write clock, so both are taken from the SRAMs themselves.
set srams [get_cells -filter "ref_name == fakeregfile_128x64"]
if {![llength $srams]} {
  error "no fakeregfile_128x64 found"
}
set sram_arrival {}
foreach pin [get_pins -of_objects $srams -filter "name == rclk || name == wclk"] {
  dict set sram_arrival [get_full_name $pin] [rising_arrival $pin clk]
}

# {clock pin {clock arrival kind}} of every register. The scan chains' lockup
# latches are kept apart, since they launch on the falling edge.
set arrival {}
foreach clock {clk ring_clk} {
  set flops [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  foreach {kind pins} [list flop $flops latch [all_registers -clock $clock -level_sensitive -clock_pins]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $sram_arrival $name] || [dict exists $arrival $name]} continue
      dict set arrival $name [list $clock [rising_arrival $pin $clock] $kind]
    }
  }
}

# A tile's clock pin is a hierarchical pin without a timing node, so its
# arrival is taken at the loads of its net inside the tile, the tile tree's
# first buffer.
set tile_sum {}
dict for {name clock_time} $arrival {
  lassign $clock_time clock time kind
  set tile [location $name]
  if {$clock eq "clk" && $kind eq "flop" && $tile ne "strip"} {
    dict lappend tile_sum $tile $time
  }
}
set tile_pin {}
set tile_mean {}
foreach tile $tile_names {
  set loads [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
  if {![llength $loads]} {
    error "$tile/clk: no load inside the tile"
  }
  set times [lmap load $loads { rising_arrival $load clk }]
  dict set tile_pin $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set times [dict get $tile_sum $tile]
  dict set tile_mean $tile [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report "flat: $corner pin $tile [ps [dict get $tile_pin $tile]] ps,\
    mean of its [llength $times] registers [ps [dict get $tile_mean $tile]] ps"
}

# ------------------------------------------------------------------------------
# Registers on each side of a net
# ------------------------------------------------------------------------------

# {{clock location} {early early_pin late late_pin}} of the registers that a
# node reaches through wires and gates (ahead) or that reach it (behind),
# kept for every node walked.
proc add_register {found_name clock_pin} {
  upvar $found_name found
  lassign [dict get $::arrival $clock_pin] clock time kind
  add_times found [list $clock [location $clock_pin] $kind] [list $time $clock_pin $time $clock_pin]
}

proc add_times {found_name key times} {
  upvar $found_name found
  if {![dict exists $found $key]} {
    dict set found $key $times
    return
  }
  lassign [dict get $found $key] early early_pin late late_pin
  lassign $times other_early other_early_pin other_late other_late_pin
  if {$other_early < $early} {
    set early $other_early
    set early_pin $other_early_pin
  }
  if {$other_late > $late} {
    set late $other_late
    set late_pin $other_late_pin
  }
  dict set found $key [list $early $early_pin $late $late_pin]
}

# Each node's edges are listed before the walk goes on, since the timer
# refuses an edge iterator that nodes further on have outlived.
proc edges {vertex side} {
  set edges [$vertex ${side}_edge_iterator]
  set found {}
  while {[$edges has_next]} {
    set edge [$edges next]
    lappend found [list [$edge role] [$edge from] [$edge to] [$edge from_pin]]
  }
  $edges finish
  return $found
}

proc ahead {vertex} {
  if {[info exists ::ahead($vertex)]} {
    return $::ahead($vertex)
  }
  set ::ahead($vertex) {}
  set found {}
  foreach edge [edges $vertex in] {
    lassign $edge role - - from_pin
    if {$role eq "setup"} {
      set clock_pin [get_full_name $from_pin]
      if {[dict exists $::arrival $clock_pin]} {
        add_register found $clock_pin
      }
      break
    }
  }
  foreach edge [edges $vertex out] {
    lassign $edge role - to
    if {$role in {wire combinational}} {
      dict for {key times} [ahead $to] {
        add_times found $key $times
      }
    }
  }
  set ::ahead($vertex) $found
}

proc behind {vertex} {
  if {[info exists ::behind($vertex)]} {
    return $::behind($vertex)
  }
  set ::behind($vertex) {}
  set found {}
  foreach edge [edges $vertex in] {
    lassign $edge role from - from_pin
    if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
      set clock_pin [get_full_name $from_pin]
      if {[dict exists $::arrival $clock_pin]} {
        add_register found $clock_pin
      }
    } elseif {$role in {wire combinational}} {
      dict for {key times} [behind $from] {
        add_times found $key $times
      }
    }
  }
  set ::behind($vertex) $found
}

proc driver_vertex {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {[get_property $pin direction] eq "output"} {
    return $vertex
  }
  set edges [$vertex in_edge_iterator]
  set driver ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set driver [$edge from]
      break
    }
  }
  $edges finish
  return $driver
}

# ------------------------------------------------------------------------------
# Neighbor clock bounds
# ------------------------------------------------------------------------------

# Neighbors by the block's tile tree: inner and outer tile of a column half
# on one strip buffer, columns 0 and 1 (2 and 3) on one side of the trunk,
# and columns 1 and 2 across its centre split.
set pin_pairs {vertical {} horizontal {} centre {}}
foreach column {0 1 2 3} {
  foreach {inner outer} {1 0 2 3} {
    dict lappend pin_pairs vertical [list u_tile_r${inner}c$column u_tile_r${outer}c$column]
  }
}
foreach row {0 1 2 3} {
  foreach {west east class} {0 1 horizontal 2 3 horizontal 1 2 centre} {
    dict lappend pin_pairs $class [list u_tile_r${row}c$west u_tile_r${row}c$east]
  }
}

dict for {class pairs} $pin_pairs {
  set worst -1
  foreach pair $pairs {
    lassign [lmap tile $pair { dict get $tile_pin $tile }] first second
    set gap [expr {abs($first - $second)}]
    if {$gap > $worst} {
      set worst $gap
      set worst_pair "[lindex $pair 0] [ps $first] ps, [lindex $pair 1] [ps $second] ps"
    }
  }
  figure "pin-pair $class [ps $worst] ps over [llength $pairs] pairs, worst $worst_pair"
}

proc boundary_class {from to} {
  if {$from eq $to} {
    return ""
  }
  if {$from eq "strip"} {
    return strip-to-tile
  }
  if {$to eq "strip"} {
    return tile-to-strip
  }
  regexp {r(\d)c(\d)$} $from -> from_row from_column
  regexp {r(\d)c(\d)$} $to -> to_row to_column
  set rows    [lsort [list $from_row $to_row]]
  set columns [lsort [list $from_column $to_column]]
  if {$from_column == $to_column && $rows in {{0 1} {2 3}}} {
    return vertical
  }
  if {$from_row == $to_row && $columns in {{0 1} {2 3}}} {
    return horizontal
  }
  if {$from_row == $to_row && $columns eq {1 2}} {
    return centre
  }
  return other
}

# Every net on a tile pin but the clock and the constant scan enable: each
# register behind its driver and each ahead of it form a path through it.
set boundary {}
set strip_groups {}
set crossings {}
set drivers {}
foreach tile $tile_names {
  foreach pin [get_pins $tile/*] {
    set port [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] ""]
    if {$port in {clk scan_en}} continue
    set leaves [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]]
    if {![llength $leaves]} continue
    set driver [driver_vertex [lindex $leaves 0]]
    if {$driver eq "" || [dict exists $drivers $driver]} continue
    dict set drivers $driver 1

    set launches [behind $driver]
    set captures [ahead $driver]
    dict for {launch_key launch} $launches {
      lassign $launch_key launch_clock from launch_kind
      if {$launch_clock ne "clk" || $launch_kind ne "flop"} continue
      lassign $launch early early_pin
      dict for {capture_key capture} $captures {
        lassign $capture_key capture_clock to capture_kind
        if {$capture_clock ne "clk" || $capture_kind ne "flop"} continue
        set class [boundary_class $from $to]
        if {$class eq ""} continue
        lassign $capture - - late late_pin
        dict incr crossings $class
        # Between tiles the hold budget counts from the capturing tile's mean,
        # and the tile's own check covers its registers about that mean
        if {$class in {vertical horizontal centre}} {
          set gap [expr {[dict get $tile_mean $to] - $early}]
          set late_pin "$to mean"
        } else {
          set gap [expr {$late - $early}]
        }
        if {![dict exists $boundary $class] || $gap > [lindex [dict get $boundary $class] 0]} {
          dict set boundary $class [list $gap $early_pin $late_pin]
        }
        if {$class eq "strip-to-tile"} {
          add_times strip_groups [list launch $to] $launch
        } elseif {$class eq "tile-to-strip"} {
          add_times strip_groups [list capture $from] $capture
        }
      }
    }
  }
}

foreach class {vertical horizontal centre strip-to-tile tile-to-strip other} {
  if {![dict exists $boundary $class]} {
    puts $report "flat: $corner boundary $class none"
    continue
  }
  lassign [dict get $boundary $class] gap from to
  set line "boundary $class [ps $gap] ps over [dict get $crossings $class] nets, worst from $from to $to"
  if {$class eq "other"} {
    puts $report "flat: $corner part $line"
  } else {
    figure $line
  }
}

# A strip group is every strip register that launches into one tile, or
# captures from it. The tile's budgets count from the mean arrival at its own
# registers, so the group is compared with the tile's pin moved by the tile's
# own insertion delay, which is that mean. Only the hold side is bounded: how
# far the earliest launching register leads that mean, or the latest
# capturing register trails it. Setup is judged on the paths themselves.
foreach side {launch capture} {
  set worst -1e9
  set count 0
  dict for {key times} $strip_groups {
    lassign $key group_side tile
    if {$group_side ne $side} continue
    incr count
    lassign $times early early_pin late late_pin
    set pin [dict get $tile_mean $tile]
    set gap [expr {$side eq "launch" ? $pin - $early : $late - $pin}]
    if {$gap > $worst} {
      set worst $gap
      set worst_group "$tile [ps $pin] ps, its strip registers [ps $early] to [ps $late] ps"
    }
  }
  if {!$count} {
    puts $report "flat: $corner strip-pair $side none"
    continue
  }
  figure "strip-pair $side [ps $worst] ps over $count tiles, worst $worst_group"
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Each entry is {key pattern least most}: the first of a key whose pattern
# matches a port binds, as in the sign-off configuration, in ns.
set budgets [read [set stream [open $::env(FLAT_BUDGETS)]]][close $stream]

proc budget {key port} {
  foreach entry $::budgets {
    lassign $entry entry_key pattern least most
    if {$entry_key eq $key && [string match $pattern $port]} {
      return [list $pattern $least $most]
    }
  }
  return ""
}

# {direction pattern clock least most} and its ports, in the order of the
# budgets, the pass-through first
set port_groups {}
foreach entry [lsort -command {apply {{a b} {
    expr {[string match pt_* [lindex $b 1]] - [string match pt_* [lindex $a 1]]}}}} $budgets] {
  lassign $entry key pattern least most
  set direction [dict get {input_ns in output_ns out} $key]
  dict set port_groups [list $direction $pattern] {}
}
set unbudgeted {}
foreach {direction key} {in input_ns out output_ns} {
  set names [lmap port [expr {$direction eq "in" ? [all_inputs] : [all_outputs]}] { get_full_name $port }]
  foreach name $names {
    set entry [budget $key $name]
    if {$entry eq ""} {
      lappend unbudgeted $name
      continue
    }
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found [expr {$direction eq "in" ? [ahead $vertex] : [behind $vertex]}]
    set clocks [lsort -unique [lmap key_found [dict keys $found] { lindex $key_found 0 }]]
    if {![llength $clocks]} {
      error "$name has a budget and reaches no register"
    }
    if {[llength $clocks] > 1} {
      error "$name reaches registers of [join $clocks { and }]"
    }
    lassign $entry pattern least most
    dict lappend port_groups [list $direction $pattern] [list $name [lindex $clocks 0] $least $most]
  }
}
puts $report "flat: $corner part unbudgeted ports [llength $unbudgeted]: [join [lsort -unique [lmap name $unbudgeted { regsub {\[\d+\]$} $name {} }]] { }]"

# Budgets count from the mean clock arrival at the strip's rising-edge
# registers, clock gates and dividers aside, as the block's sign-off counts
# them. Sign-off reads the tiles as macros, whose registers its mean leaves
# out, so the tiles' registers are left out here too and both judge the
# budgets from one reference. As in the sign-off's constraints, the delays
# name the register nearest that mean as their reference pin, whose own
# early or late arrival the timer then takes.
set port_clocks {}
dict for {group members} $port_groups {
  foreach member $members {
    lappend port_clocks [lindex $member 1]
  }
}
set reference {}
foreach clock [lsort -unique $port_clocks] {
  set times {}
  dict for {clock_pin clock_time} $arrival {
    lassign $clock_time register_clock time kind
    if {$register_clock ne $clock || $kind ne "flop" || [location $clock_pin] ne "strip"} continue
    set outputs [get_pins -of_objects [[sta::find_pin $clock_pin] instance] -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    dict set times $clock_pin $time
  }
  if {![dict size $times]} {
    error "$clock: no register outside the tiles to count its port budgets from"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set nearest ""
  foreach clock_pin [lsort [dict keys $times]] {
    set time [dict get $times $clock_pin]
    if {$nearest eq "" || abs($time - $mean) < abs([lindex $nearest 1] - $mean)} {
      set nearest [list $clock_pin $time]
    }
  }
  dict set reference $clock [lindex $nearest 0]
  set ranked [lsort -real [dict values $times]]
  puts $report "flat: $corner port-registers $clock mean [ps $mean] ps over [dict size $times] pins,\
    earliest [ps [lindex $ranked 0]] ps, latest [ps [lindex $ranked end]] ps,\
    reference [lindex $nearest 0] [ps [lindex $nearest 1]] ps"
}

dict for {group members} $port_groups {
  lassign $group direction pattern
  foreach member $members {
    lassign $member port clock least most
    set command [dict get {in set_input_delay out set_output_delay} $direction]
    set pin [sta::find_pin [dict get $reference $clock]]
    $command -clock $clock -reference_pin $pin -max [expr {$most * 1000}] [get_ports $port]
    $command -clock $clock -reference_pin $pin -min [expr {$least * 1000}] [get_ports $port]
  }
}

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

# Worst slack and failing endpoints of the paths that the options select
proc group_figure {check name selection} {
  set side [dict get {setup max hold min} $check]
  set limit 500000
  set ends [find_timing_paths -path_delay $side {*}$selection \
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
  report_checks -path_delay $side {*}$selection -group_path_count 1 -digits 1 \
    -fields {slew cap fanout} >> $::env(FLAT_PATHS)
}

set check [dict get {SS setup FF hold} $corner]
group_figure $check quad-mate          [list -through $mate_in]
group_figure $check feed-through-bcast [list -through $bcast_in]
group_figure $check feed-through-res   [list -through $res_in -through $res_fwd]
group_figure $check pass-through       [list -through $pt_in]
group_figure $check pass-through-port  [list -through [get_ports {pt_in[*]}] -through $pt_west]

# ------------------------------------------------------------------------------
# Block ports against their budgets
# ------------------------------------------------------------------------------

# Setup and hold at both corners, the pass-through first
foreach check {setup hold} {
  dict for {group members} $port_groups {
    lassign $group direction pattern
    set ports [get_ports [lmap member $members { lindex $member 0 }]]
    if {![llength $ports]} {
      figure "$check ports-$direction:$pattern none"
      continue
    }
    group_figure $check ports-$direction:$pattern [list [dict get {in -from out -to} $direction] $ports]
  }
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

# Register to register across the hierarchy
set registers [all_registers]
foreach {check side} {setup max hold min} {
  set scope_args [list -from $registers -to $registers]
  set ends [find_timing_paths -path_delay $side {*}$scope_args -slack_max 0 \
              -group_path_count 100000 -endpoint_path_count 1]
  set worst [lindex [find_timing_paths -path_delay $side {*}$scope_args -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    figure "$check registers none"
    continue
  }
  set from [get_full_name [$worst startpoint]]
  set to   [get_full_name [$worst pin]]
  figure "$check registers [ps [$worst slack]] ps [llength $ends] endpoints, worst from $from to $to"
  report_checks -path_delay $side {*}$scope_args -group_path_count 1 -digits 1 \
    -fields {slew cap fanout} >> $::env(FLAT_PATHS)
}

# ------------------------------------------------------------------------------
# Core clock skew
# ------------------------------------------------------------------------------

proc spread {arrivals} {
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] early_pin early
  lassign [lrange $ranked end-1 end] late_pin late
  return "[ps [expr {$late - $early}]] ps over [expr {[llength $ranked] / 2}] pins, earliest $early_pin [ps $early] ps, latest $late_pin [ps $late] ps"
}

set parts [dict create tiles {} strip {} srams $sram_arrival]
dict for {name clock_time} $arrival {
  lassign $clock_time clock time kind
  if {$clock ne "clk" || $kind ne "flop"} continue
  dict set parts [expr {[location $name] eq "strip" ? "strip" : "tiles"}] $name $time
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

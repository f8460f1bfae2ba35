# ==============================================================================
# census.tcl : clock arrivals at the tile boundaries, one corner
# ==============================================================================

set corner $::env(CENSUS_CORNER)
set raw [open $::env(CENSUS_RAW) w]

proc record {args} {
  puts $::raw [join $args " "]
}

proc ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

# ------------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ------------------------------------------------------------------------------

foreach lib $::env(CENSUS_LIBS) {
  read_liberty $lib
}

source [file join [file dirname [info script]] link.tcl]
set tiles [link_flat $::env(CENSUS_TILE_NETLIST) $::env(CENSUS_BLOCK_NETLIST) \
             $::env(CENSUS_BLOCK_SPEF) $::env(CENSUS_TILE_SPEF)]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(CENSUS_SDC)
if {![[sta::find_clock clk] is_propagated]} {
  error "clk is not propagated after the constraints"
}

# Port loads are timed wrongly until the parasitics are read again
read_spef $::env(CENSUS_BLOCK_SPEF)
record corner $corner

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Early and late arrival of the rising clk edge, of either transition, so
# that a pin behind an inverting tree cell is found too.
proc clock_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early ""
  set late ""
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![string match "* clk ^ (clock prop)*" [$path tag]]} continue
        set time [$path arrival]
        if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
        if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
      }
      $paths finish
    }
  }
  if {$early eq "" || $late eq ""} {
    error "[get_full_name $pin]: no propagated clk arrival"
  }
  list $early $late
}

# Each register's clock path is kept as parent links, so that the tables
# can find where two paths part.
set tree_pins {}
proc clock_path {name} {
  global tree_pins
  if {[dict exists $tree_pins $name]} return
  set pin [get_pins $name]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set chain {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* clk ^ (clock prop)*" [$path tag]]} {
      set chain [lmap step [$path pins] { get_full_name $step }]
      break
    }
  }
  $paths finish
  if {![llength $chain]} {
    error "$name: no propagated clk path"
  }
  foreach child [lrange $chain 0 end-1] parent [lrange $chain 1 end] {
    if {[dict exists $tree_pins $child]} break
    dict set tree_pins $child $parent
  }
  if {![dict exists $tree_pins [lindex $chain end]]} {
    dict set tree_pins [lindex $chain end] ""
  }
}

# ------------------------------------------------------------------------------
# Tile clock pins
# ------------------------------------------------------------------------------

# A tile's clk is a hierarchical pin without a timing vertex, so its arrival
# is taken at the cell inputs on its net inside the tile.
foreach tile $tiles {
  set loads {}
  foreach pin [get_fanout -from [get_pins $tile/clk] -flat -pin_levels 1] {
    set name [get_full_name $pin]
    if {[string match $tile/* $name] && $name ne "$tile/clk" && [get_property $pin direction] eq "input"} {
      lappend loads $name
    }
  }
  if {![llength $loads]} {
    error "$tile/clk: no load inside the tile"
  }
  record tile_clk $tile {*}$loads
  foreach load $loads {
    clock_path $load
  }
}

# ------------------------------------------------------------------------------
# Interface registers by tracing
# ------------------------------------------------------------------------------

set input_groups  {bcast_a_in bcast_b_in res_b_in vmate_in hmate_w_in hmate_e_in pt_in}
set output_groups {res_a_out res_b_out res_a_fwd vmate_out hmate_w_out hmate_e_out pt_out bcast_b_out}

# Register clock pins and ports as seen from a D pin or a QN pin
proc clock_pin_of {name} {
  regsub {/(D|QN|Q)$} $name /CLK
}

set registers {}
foreach tile $tiles {
  foreach group $input_groups {
    foreach pin [get_pins -quiet "$tile/$group\[*\]"] {
      set name [get_full_name $pin]
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        set start [get_full_name $start]
        record source $name $start
        if {[string match */CLK $start]} { dict set registers $start 1 }
      }
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        set end [get_full_name $end]
        if {[string match $tile/*/D $end]} {
          record capture $name [clock_pin_of $end]
          dict set registers [clock_pin_of $end] 1
        }
      }
    }
  }
  foreach group $output_groups {
    foreach pin [get_pins -quiet "$tile/$group\[*\]"] {
      set name [get_full_name $pin]
      foreach start [get_fanin -to $pin -flat -startpoints_only] {
        set start [get_full_name $start]
        if {[string match $tile/*/CLK $start]} {
          record launch $name $start
          dict set registers $start 1
        }
      }
      foreach end [get_fanout -from $pin -flat -endpoints_only] {
        set end [get_full_name $end]
        if {![string match u_tile_r?c?/* $end]} {
          record sink $name [clock_pin_of $end]
          if {[string match */D $end]} { dict set registers [clock_pin_of $end] 1 }
        }
      }
    }
  }
  puts "census: $tile traced, [dict size $registers] registers so far"
}

# ------------------------------------------------------------------------------
# Every register's arrival
# ------------------------------------------------------------------------------

# The means of each tile and of the strip need every register. The SRAMs are
# left out as the sign-off leaves out macros.
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  lassign [clock_times $pin] early late
  record register [get_full_name $pin] [ps $early] [ps $late]
}
# The mean comes in the constraints' unit, ps
record mean_clock_arrival [format %.2f [mean_clock_arrival clk]]
set reference [lindex [at_mean_arrival clk] end]
if {$reference ne ""} {
  record reference [get_full_name $reference]
  dict set registers [get_full_name $reference] 1
}

# ------------------------------------------------------------------------------
# Clock tree of the interface registers
# ------------------------------------------------------------------------------

dict for {name -} $registers {
  clock_path $name
}
proc tree_pin {name} {
  if {[string first / $name] < 0} {
    return [sta::get_port_pin [get_ports $name]]
  }
  get_pins $name
}

dict for {child parent} $tree_pins {
  lassign [clock_times [tree_pin $child]] early late
  record tree $child [ps $early] [ps $late] $parent
}
puts "census: [dict size $tree_pins] clock tree pins"

# ------------------------------------------------------------------------------
# Hold paths across each boundary
# ------------------------------------------------------------------------------

# The worst path to each capturing register through the boundary pins gives
# its launching register's clock-to-output, the hold time and the common
# path credit.
proc hold_paths {label throughs ends} {
  if {![llength $ends]} return
  set limit 200000
  set found [find_timing_paths -path_delay min -through $throughs -to $ends \
               -group_path_count $limit -endpoint_path_count 1]
  if {[llength $found] >= $limit} {
    error "$label: $limit paths or more"
  }
  foreach end $found {
    set first [lindex [$end points] 0]
    set start [clock_pin_of [get_full_name [$end startpoint]]]
    record hold $label $start [get_full_name [$end pin]] [ps [$end slack]] [ps [$end margin]] \
      [ps [$end check_crpr]] [get_full_name [$first pin]] [ps [$first arrival]]
  }
}

foreach tile $tiles {
  foreach group $input_groups {
    set throughs [get_pins -quiet "$tile/$group\[*\]"]
    if {![llength $throughs]} continue
    set ends {}
    foreach end [get_fanout -from $throughs -flat -endpoints_only] {
      if {[string match $tile/*/D [get_full_name $end]]} { lappend ends $end }
    }
    hold_paths $tile/$group $throughs $ends
  }
  foreach group $output_groups {
    set throughs [get_pins -quiet "$tile/$group\[*\]"]
    if {![llength $throughs]} continue
    set ends {}
    foreach end [get_fanout -from $throughs -flat -endpoints_only] {
      set name [get_full_name $end]
      if {![string match u_tile_r?c?/* $name] && ([string match */D $name] || ![string match */* $name])} {
        lappend ends $end
      }
    }
    hold_paths $tile/$group $throughs $ends
  }
}

# ------------------------------------------------------------------------------
# Nominal arrivals
# ------------------------------------------------------------------------------

# Without the derates the early and late arrivals meet, up to the slews that
# each side carries.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_timing_derate -cell_delay -early 1.0 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.0 [get_lib_cells */fakeregfile_128x64]
dict for {child -} $tree_pins {
  lassign [clock_times [tree_pin $child]] early late
  record nominal $child [ps $early] [ps $late]
}

close $raw

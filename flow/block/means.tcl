# ==============================================================================
# means.tcl : clock arrivals at the tile pins and the two trees' means
# ==============================================================================

# A tile's registers see its pin's arrival plus its own insertion delay,
# which its view gives as a clock tree path: the mean of its early and late
# tables at 20 ps of slew
proc tile_insertion {{scene slow}} {
  set file [open [expr {$scene eq "fast" ? $::env(TILE_LIB_FAST) : $::env(TILE_LIB)}]]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $text $start]
    regexp {values\("([^"]+)"\)} [string range $text $at [expr {$at + 400}]] - row
    lappend times [lindex [split $row ,] 3]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc pin_arrival {pin {scene slow}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "no clk arrival read at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Mean arrival at the strip's registers and at the tiles' registers
proc clock_means {{scene slow}} {
  global tile_clock_pins
  set strip [mean_clock_arrival clk $scene]
  set tiles 0.0
  foreach iterm $tile_clock_pins {
    set tiles [expr {$tiles + [pin_arrival "[[$iterm getInst] getName]/clk" $scene]}]
  }
  list $strip [expr {$tiles / [llength $tile_clock_pins] + [tile_insertion $scene]}]
}

# ==============================================================================
# layout.tcl : one level's parasitics, netlists, abstract and constraints
# ==============================================================================

set out $::env(HANDOFF_OUT)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# The via resistances of the kit's RC file change the extracted networks, as
# in the flow's final stage and in flat timing.
source $::env(KIT_RC_TCL)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The rules file holds one corner, so one SPEF serves SS, TT and FF.
extract_parasitics -for_timing -ext_model_file $::env(KIT_RCX_RULES)
write_spef $out.spef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Physical-only masters are fill, taps, end caps, antenna diodes and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
        || [string match -nocase *DECAP* $name]} {
      lappend physical $name
    }
  }
}
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts "handoff: physical-only $name $count"
}

write_verilog -remove_cells $physical $out.v
write_verilog -include_pwr_gnd $out.pg.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# Port delays count from the mean arrival of the built tree, which the
# written files name as a register's clock pin.
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDCS) {
  set mode [lindex [split [file tail $sdc] .] end-1]
  read_sdc -mode $mode $sdc
  write_sdc -mode $mode $out.$mode.sdc
}

# ==============================================================================
# scan_swap.tcl : strip flip-flops swapped for their scan twins
# ==============================================================================

# Every DFFHQN and DFFLQN of the strip becomes the SDFH or SDFL of the same
# drive and flavor, with SE on scan_en. SI stays open until the chains are
# stitched by location after global placement. A flip-flop without a scan twin
# (DFFHQx4 has Q where the scan cells have only QN, and no scan cell has an
# asynchronous set or clear) stops the run, since the chains would miss it.

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]

set swapped 0
set missed  {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} continue
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name - edge drive flavor]} {
    lappend missed "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]

  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "scan_swap: $swapped flip-flops now scan cells"
if {[llength $missed]} {
  puts "scan_swap: [llength $missed] flip-flops without a scan twin, first [lrange $missed 0 9]"
  error "scan_swap: flip-flops left off the chains"
}

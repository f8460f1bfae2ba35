# =============================================================================
# scan_swap.tcl : plain flip-flops to scan flip-flops
# =============================================================================

source [file join [file dirname [info script]] load.tcl]

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# The kit's SDFH has only QN, like the DFFHQN cells that synthesis maps to,
# so the data path keeps its polarity. In shift each flop stores the
# complement of its scan input, so every chain inverts at each stage. The
# scan inputs stay open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $name"
    }

    set inst_name [$inst getName]
    set links {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend links [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $links {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "$left flip-flops have no scan twin"
}
puts "Scan swap: $swapped flip-flops"

global_connect

write_stage

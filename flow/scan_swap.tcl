# ==============================================================================
# scan_swap.tcl: every flip-flop becomes its scan twin
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# The twin has the same pins and adds SCD and SCE, which stay open until the
# chains are stitched by location after the first global placement. The
# masters differ in their pins, so a new instance takes the old one's nets
# and then its name.
proc swap_to_twin {block inst twin} {
    set name  [$inst getName]
    set other [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            [$other findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $other rename $name
}

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp $kit(flop_pattern) $name -> enable flop]} {
        continue
    }
    set twin [$db findMaster "sky130_fd_sc_hd__s${enable}${flop}"]
    if {$twin eq "NULL"} {
        lappend kept "[$inst getName] ($name)"
        continue
    }
    swap_to_twin $block $inst $twin
    incr swapped
}

puts "scan: $swapped flip-flops swapped, [llength $kept] without a twin"
foreach line $kept {
    puts "scan: kept $line"
}
if {[llength $kept] > 0} {
    error "scan: flip-flops without a scan twin"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

report_design_area
write_db $::env(FLOW_OUT)

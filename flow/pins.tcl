# ==============================================================================
# pins.tcl: places beside macro pins
# ==============================================================================

# Place just outside the macro halo, in front of the pin's edge
proc beside_pin {inst iterm reach} {
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set box  [$inst getBBox]
    set pin  [$iterm getBBox]
    set x    [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y    [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set gaps [list \
        [expr {$y - [$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) - $y}] \
        [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu) - $x}]]
    switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set y [expr {[$box yMin] / double($dbu) - $reach}] }
        1 { set y [expr {[$box yMax] / double($dbu) + $reach}] }
        2 { set x [expr {[$box xMin] / double($dbu) - $reach}] }
        3 { set x [expr {[$box xMax] / double($dbu) + $reach}] }
    }
    return [list $x $y]
}

# Clock gates that drive the clock pins of a master's instances, with each
# gate's memory and pin
proc memory_clock_gates {masters pin_pattern gate_pattern} {
    set gates {}
    foreach master $masters {
        foreach inst [instances_of $master] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![regexp $pin_pattern [[$iterm getMTerm] getName]]} {
                    continue
                }
                foreach driver [$net getITerms] {
                    set gate [$driver getInst]
                    if {[$driver isOutputSignal] && [string match $gate_pattern [[$gate getMaster] getName]]} {
                        lappend gates [list $gate $inst $iterm]
                    }
                }
            }
        }
    }
    return $gates
}

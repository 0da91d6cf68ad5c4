# ==============================================================================
# route.tcl: layout tool hook ahead of global routing
# ==============================================================================

# ------------------------------------------------------------------------------
# Memory inputs below met5
# ------------------------------------------------------------------------------

# A via4 into a memory input breaks the cut ratio on the pin's small gate
# area, and no diode can sit at pins that face the die edge. Nets into these
# pins therefore keep to met1-met4 and go round the macros.
if {[info exists route(memory_input_layers)]} {
    set memory_nets {}
    foreach master $route(memory_masters) {
        foreach inst [instances_of $master] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] eq "CLOCK"} {
                    continue
                }
                lappend memory_nets [$net getName]
            }
        }
    }
    set memory_nets [lsort -unique $memory_nets]
    set_net_routing -layers $route(memory_input_layers) [get_nets $memory_nets]
    puts "hook: [llength $memory_nets] memory input nets on $route(memory_input_layers)"
}

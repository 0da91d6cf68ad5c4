# ==============================================================================
# route.tcl: changed nets routed with every other net held
# ==============================================================================

# A scratch session on the changed DEF. On a routed database the router
# also moves neighbouring nets and clock trunks, whatever their wire type,
# so every net but the changed ones becomes special wiring first, which it
# only routes around. Their wiring is then spliced into the changed DEF.
set_thread_count $::env(FLOW_THREADS)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_def $::env(FLOW_IN)

set block [ord::get_db_block]
set names [open $::env(FLOW_CHANGED_NETS)]
set changed [split [string trim [read $names]] "\n"]
close $names

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

set held   {}
set shapes 0
set shape  [odb::dbShape]
set cursor [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $cursor begin $wire
        while {[$cursor next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        lappend held $special
    }
    $net setSpecial
}
puts "cr1: [llength $held] routed nets held as special wiring, $shapes shapes"

foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
        error "cr1: changed net $name is missing, held or still routed"
    }
}

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# The changed nets stay on met1 to met3, off the power and clock layers. An
# antenna is mended by moving the wire up a layer next to the gate, never by
# a diode, which would be a new base-layer cell.
set bottom met1
set top    met3
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -output_drc $::env(FLOW_REPORTS)/cr1_route_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 1

set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/cr1_route_antenna.rpt]
puts "cr1: $antennas antenna violations on the changed nets"
if {$antennas > 0} {
    error "cr1: the changed nets break the antenna rule"
}

foreach name $changed {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "cr1: changed net $name has no route"
    }
}

# Only the changed nets' wiring leaves this session. The held shapes go
# first, since some pin stubs have odd widths that special wiring can't
# write.
foreach special $held {
    odb::dbSWire_destroy $special
}
write_def $::env(FLOW_OUT)

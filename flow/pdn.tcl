# ==============================================================================
# pdn.tcl: supply nets and power grid
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

set power_pattern  "^([join [concat $kit(power_pins) $pdn(power_net)] |])$"
set ground_pattern "^([join [concat $kit(ground_pins) $pdn(ground_net)] |])$"

add_global_connection -net $pdn(power_net)  -pin_pattern $power_pattern  -power
add_global_connection -net $pdn(ground_net) -pin_pattern $ground_pattern -ground
global_connect

set_voltage_domain -power $pdn(power_net) -ground $pdn(ground_net)

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -pins $pdn(pin_layers)

add_pdn_stripe -grid core -layer $pdn(rail_layer) -width $pdn(rail_width) -followpins

add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) \
    -pitch $pdn(strap_pitch) -offset $pdn(strap_offset)
add_pdn_connect -grid core -layers [list $pdn(rail_layer) $pdn(strap_layer)]

if {[info exists pdn(top_layer)]} {
    # The top straps run to the west and east die edges, where their ends are
    # the supply pins.
    add_pdn_stripe -grid core -layer $pdn(top_layer) -width $pdn(top_width) \
        -pitch $pdn(top_pitch) -offset $pdn(top_offset) -extend_to_boundary
    add_pdn_connect -grid core -layers [list $pdn(strap_layer) $pdn(top_layer)]
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# Memories and lanes bring their supply on met4, which the top straps join.
foreach {name cells} [array get pdn_macro] {
    define_pdn_grid -name $name -macro -cells $cells -halo $pdn(macro_halo) -grid_over_boundary
    add_pdn_connect -grid $name -layers [list $pdn(strap_layer) $pdn(top_layer)]
}

pdngen

# ------------------------------------------------------------------------------
# Recorded supply pins
# ------------------------------------------------------------------------------

# A variant whose top keeps another release's supply pins lists them in
# pdn(pin_record). A recorded top-layer piece that the grid no longer draws,
# as over a wider macro, is drawn as recorded, joined by a via to each strap
# of its net that it crosses, and made part of the net's pin.
if {[info exists pdn(pin_record)]} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$block getDbUnitsPerMicron]
    set top   [$tech findLayer $pdn(top_layer)]
    set strap [$tech findLayer $pdn(strap_layer)]
    set added 0
    set record [open $pdn(pin_record)]
    foreach line [split [read $record] "\n"] {
        if {[lindex $line 0] ne "pin" || [lindex $line 3] ne $pdn(top_layer)} {
            continue
        }
        lassign $line - name - - x1 y1 x2 y2
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial]} {
            continue
        }

        # Drawn already
        set drawn 0
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $top && [$box xMin] == $x1 && [$box yMin] == $y1 \
                        && [$box xMax] == $x2 && [$box yMax] == $y2} {
                    set drawn 1
                }
            }
        }
        if {$drawn} {
            continue
        }

        # Piece, vias to the straps below and pin box
        set wire [lindex [$net getSWires] 0]
        set y [expr {($y1 + $y2) / 2}]
        odb::dbSBox_create $wire $top $x1 $y1 $x2 $y2 STRIPE
        set via ""
        foreach box [$wire getWires] {
            if {[$box isVia] && [$box getTechVia] eq "NULL" && [[$box getBlockVia] getBottomLayer] eq $strap} {
                set via [$box getBlockVia]
                break
            }
        }
        if {$via eq ""} {
            error "pdn: no $pdn(strap_layer) to $pdn(top_layer) via on $name to join the recorded piece"
        }
        set joined 0
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$x > $x1 && $x < $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
                odb::dbSBox_create $wire $via $x $y STRIPE
                incr joined
            }
        }
        if {$joined == 0} {
            error "pdn: the recorded $name piece at $x1 $y1 $x2 $y2 crosses no strap"
        }
        set bpin [odb::dbBPin_create [$block findBTerm $name]]
        odb::dbBox_create $bpin $top $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        puts [format "pdn: %s piece of %s drawn as recorded, %.2f to %.2f um at %.2f um, %d vias" \
                  $pdn(top_layer) $name [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
                  [expr {double($y) / $dbu}] $joined]
        incr added
    }
    close $record
    puts "pdn: $added recorded pieces drawn"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_supplies [list $pdn(power_net) $pdn(ground_net)] -floorplanning
write_db $::env(FLOW_OUT)

# ==============================================================================
# floorplan.tcl: die, macros, rows, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value step} {
    return [expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0}]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] \
                 [expr {double([$master getHeight]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

lassign $floorplan(core_margin) margin_x margin_y

if {[info exists floorplan(die)]} {
    lassign $floorplan(die) die_width die_height
} else {
    # The routed cell area of the plan, at the planned utilization, over the
    # fixed width gives the height, to the nearest row.
    set cell_area   $floorplan(routed_cell_area)
    set die_width   $floorplan(width)
    set core_width  [expr {$die_width - 2.0 * $margin_x}]
    set core_height [expr {$cell_area / $floorplan(utilization) / $core_width}]
    set rows        [expr {round($core_height / $kit(row_height))}]
    set core_height [expr {$rows * $kit(row_height)}]
    set die_height  [expr {$core_height + 2.0 * $margin_y}]
    puts [format "floorplan: routed cell area %.0f um2, core %.2f x %.2f um" \
              $cell_area $core_width $core_height]
}

set core [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area $core -site $kit(site)

foreach {layer x_offset x_pitch y_offset y_pitch} $kit(tracks) {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

set core_box [$block getCoreArea]
set core_llx [expr {double([$core_box xMin]) / $dbu}]
set core_lly [expr {double([$core_box yMin]) / $dbu}]
set core_urx [expr {double([$core_box xMax]) / $dbu}]
set core_ury [expr {double([$core_box yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

set macro_boxes {}

if {[info exists floorplan(lane_master)]} {
    set lanes [instances_of $floorplan(lane_master)]
    lassign [master_size $floorplan(lane_master)] lane_width lane_height
    set count [llength $lanes]
    set span  [expr {$core_urx - $core_llx - $floorplan(lane_west_column)}]
    set floorplan(lane_channel) [expr {($span - $count * $lane_width) / ($count - 1)}]
    puts [format "floorplan: %d lanes of %.2f x %.2f um, channels %.2f um" \
              $count $lane_width $lane_height $floorplan(lane_channel)]

    # Lane 0 in the west, port edges facing north onto the spine, each in the
    # variant's orientation (R0, or MY to mirror it east to west)
    if {[llength $floorplan(lane_orientations)] != $count} {
        error "floorplan: [llength $floorplan(lane_orientations)] lane orientations for $count lanes"
    }
    set x [expr {$core_urx - $count * $lane_width - ($count - 1) * $floorplan(lane_channel)}]
    foreach lane $lanes orientation $floorplan(lane_orientations) {
        set x [snap $x $kit(site_width)]
        place_macro -macro_name [$lane getName] -location [list $x $core_lly] -orientation $orientation -exact
        lappend macro_boxes [list $x $core_lly [expr {$x + $lane_width}] [expr {$core_lly + $lane_height}]]
        set x [expr {$x + $lane_width + $floorplan(lane_channel)}]
    }
}

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# A memory's top edge sits just above a multiple of the SRAM grid, as these
# macros route clean only there.
proc sram_bottom {top height} {
    upvar floorplan floorplan
    set grid   $floorplan(sram_grid)
    set offset $floorplan(sram_grid_offset)
    set top    [expr {floor(($top - $offset) / $grid + 1e-6) * $grid + $offset}]
    return [snap [expr {$top - $height}] 0.005]
}

# Two rows of macros, the lower one N and the upper one FS, so that both rows'
# port 1 read buses meet in the channel between them.
proc place_pair_column {insts x top} {
    upvar floorplan floorplan
    upvar macro_boxes macro_boxes
    lassign [master_size [[[lindex $insts 0] getMaster] getName]] width height
    set upper_bottom [sram_bottom $top $height]
    set lower_bottom [sram_bottom [expr {$upper_bottom - $floorplan(sram_row_channel)}] $height]
    set x [snap $x 0.005]
    foreach {inst y orient} [list [lindex $insts 0] $lower_bottom R0 [lindex $insts 1] $upper_bottom MX] {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        lappend macro_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
}

if {[info exists floorplan(register_macro)]} {
    # Register macros: u_rf0 and u_rf1 in the west column, u_rf2 and u_rf3 in
    # the east one, lower row first. The upper row's port 0 faces north, so a
    # channel is left between it and the core edge.
    set registers [memories_of register]
    lassign [master_size $floorplan(register_macro)] rf_width rf_height
    set top [expr {$core_ury - $floorplan(sram_north_channel)}]
    set x [expr {$core_llx + $floorplan(sram_west_channel)}]
    foreach {lower upper} $registers {
        place_pair_column [list $lower $upper] $x $top
        set x [expr {$x + $rf_width + $floorplan(sram_column_channel)}]
    }

    # Instruction macros in a column east of the register block
    set instructions [memories_of instruction]
    set x [expr {$x - $floorplan(sram_column_channel) + $floorplan(instruction_channel)}]
    place_pair_column $instructions $x $top
}

# Soft blockages keep the global placer out of the column channels between the
# memory columns, whose mouths onto a short spine overflow once the placer
# fills them. Drivers placed beside the macro pins may still stand there.
if {[info exists floorplan(channel_blockages)] && $floorplan(channel_blockages)} {
    set columns {}
    foreach box $macro_boxes {
        lassign $box llx lly urx ury
        if {$lly > $core_lly + 1.0} {
            dict lappend columns [format %.3f $llx] $box
        }
    }
    set edges {}
    foreach llx [lsort -real [dict keys $columns]] {
        set boxes [dict get $columns $llx]
        lappend edges [list $llx [lindex $boxes 0 2] \
            [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
    }
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
        set x1 [expr {[lindex $west 1] + $floorplan(macro_halo)}]
        set x2 [expr {[lindex $east 0] - $floorplan(macro_halo)}]
        set y1 [expr {max([lindex $west 2], [lindex $east 2])}]
        set y2 [expr {min([lindex $west 3], [lindex $east 3])}]
        set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setSoft
        puts [format "floorplan: soft blockage over the channel %.2f to %.2f um, %.2f to %.2f um" $x1 $x2 $y1 $y2]
    }
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

if {[llength $macro_boxes] > 0} {
    cut_rows -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo) \
        -row_min_width $floorplan(row_min_width)
}

tapcell -distance $kit(tap_distance) -tapcell_master $kit(tap_master) \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo) \
    -row_min_width $floorplan(row_min_width)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc ports_matching {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_name $port]
    }
    return [lsort -dictionary $names]
}

if {[info exists floorplan(pin_order)]} {
    # Every port on the north edge in one fixed order, so that the four
    # placements of the lane see the same pins at the same offsets.
    set names {}
    foreach group $floorplan(pin_order) {
        foreach pattern $group {
            foreach name [ports_matching $pattern] {
                if {[lsearch -exact $names $name] < 0} {
                    lappend names $name
                }
            }
        }
    }
    set port_count [llength [get_ports *]]
    if {$port_count != [llength $names]} {
        error "floorplan: pin_order names [llength $names] of $port_count ports"
    }
    foreach {layer x_offset x_pitch y_offset y_pitch} $kit(tracks) {
        if {$layer eq $floorplan(pin_layer)} {
            set track_offset $x_offset
            set track_pitch  $x_pitch
        }
    }
    set first $floorplan(pin_end_space)
    set pitch [expr {($die_width - 2.0 * $first) / ([llength $names] - 1)}]
    set index 0
    foreach name $names {
        set x [expr {$first + $index * $pitch}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer $floorplan(pin_layer) -location [list $x $die_height] \
            -pin_size $floorplan(pin_size) -force_to_die_boundary
        incr index
    }
    puts [format "floorplan: %d pins on the north edge, pitch %.2f um" [llength $names] $pitch]
} elseif {[info exists floorplan(pin_file)]} {
    # Every signal pin at the layer and box of a released layout, so that the
    # SoC's routing to it stays. The supply pins come with the grid.
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set in    [open $floorplan(pin_file)]
    set placed {}
    foreach line [split [read $in] "\n"] {
        if {[lindex $line 0] ne "pin" || [lindex $line 2] ne "SIGNAL"} {
            continue
        }
        lassign $line - name use layer x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [lsearch -exact $placed $name] >= 0} {
            error "floorplan: $floorplan(pin_file) gives a pin $name that is no port or is given twice"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
        lappend placed $name
    }
    close $in
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
            error "floorplan: $floorplan(pin_file) places no pin [$bterm getName]"
        }
    }
    puts "floorplan: [llength $placed] pins placed as in $floorplan(pin_file)"
} else {
    foreach {edge interval patterns} $floorplan(pin_regions) {
        set names {}
        foreach pattern $patterns {
            set names [concat $names [ports_matching $pattern]]
        }
        set_io_pin_constraint -pin_names $names -region "$edge:$interval"
    }
    place_pins -hor_layers $floorplan(pin_layers_horizontal) \
        -ver_layers $floorplan(pin_layers_vertical) \
        -corner_avoidance $floorplan(pin_corner_space) -min_distance $floorplan(pin_min_distance)
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

check_macros
report_design_area
write_db $::env(FLOW_OUT)

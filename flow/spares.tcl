# ==============================================================================
# spares.tcl: spare cell groups on free sites
# ==============================================================================

# Sourced by the placement stage after its last legalization. Each group is a
# set of spare cells around one tie cell, whose low output holds every spare
# input. Outputs stay open. The groups lie on a grid of points over each area
# that spares(areas) names, and each cell takes the free run of sites nearest
# its point, with a free site on either side.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [expr {round($kit(site_width) * $dbu)}]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set area_boxes {}
foreach {area columns rows} $spares(areas) {
    switch $area {
        core {
            set box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
        }
        spine {
            # From the lanes' top edge to the lowest memory
            set bottom [$core yMin]
            foreach lane [instances_of $floorplan(lane_master)] {
                set bottom [expr {max($bottom, [lindex [box_of $lane] 3])}]
            }
            set top [$core yMax]
            foreach memory [concat [memories_of register] [memories_of instruction]] {
                set top [expr {min($top, [lindex [box_of $memory] 1])}]
            }
            set box [list [$core xMin] $bottom [$core xMax] $top]
        }
        west_column {
            set lanes [instances_of $floorplan(lane_master)]
            lassign [box_of [lindex $lanes 0]] lane_llx - - lane_ury
            foreach lane $lanes {
                set lane_llx [expr {min($lane_llx, [lindex [box_of $lane] 0])}]
            }
            set box [list [$core xMin] [$core yMin] $lane_llx $lane_ury]
        }
        default {
            error "spares: unknown area $area"
        }
    }
    lappend area_boxes [list $area $box $columns $rows]
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Rows by their lower edge, each with its runs of sites (start, end and
# orientation) and the cells on it. The channels between macros cut one
# row into several runs.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [lindex [$row getOrigin] 1]
    if {![dict exists $rows $y]} {
        dict set rows $y {{} {}}
    }
    lassign [dict get $rows $y] segments taken
    lappend segments [list [$box xMin] [$box xMax] [$row getOrient]]
    dict set rows $y [list $segments $taken]
}
set row_height [expr {round($kit(row_height) * $dbu)}]
set row_bottom [tcl::mathfunc::min {*}[dict keys $rows]]

proc occupy {rows_name llx lly urx ury} {
    upvar $rows_name rows
    upvar row_height row_height row_bottom row_bottom
    set first [expr {max(0, ($lly - $row_bottom) / $row_height)}]
    set last  [expr {($ury - 1 - $row_bottom) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        set y [expr {$row_bottom + $index * $row_height}]
        if {![dict exists $rows $y]} {
            continue
        }
        lassign [dict get $rows $y] segments taken
        lappend taken [list $llx $urx]
        dict set rows $y [list $segments $taken]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    occupy rows {*}[box_of $inst]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free runs of a row, each with its start of sites and orientation, widened
# by a site on each side of every cell in it
proc free_runs {row} {
    upvar site site
    lassign $row segments taken
    set taken [lsort -integer -index 0 $taken]
    set runs {}
    foreach segment $segments {
        lassign $segment start end orient
        set x $start
        foreach span $taken {
            lassign $span llx urx
            if {$llx >= $end} {
                break
            }
            if {$urx + $site <= $x} {
                continue
            }
            if {$llx - $site > $x} {
                lappend runs [list $x [expr {min($end, $llx - $site)}] $start $orient]
            }
            set x [expr {max($x, $urx + $site)}]
        }
        if {$x < $end} {
            lappend runs [list $x $end $start $orient]
        }
    }
    return $runs
}

# Lower left corner of the nearest free place of this width to a point
proc nearest_place {rows_name width x y box} {
    upvar $rows_name rows
    upvar site site row_height row_height
    lassign $box box_llx box_lly box_urx box_ury
    set candidates {}
    dict for {row_y row} $rows {
        if {$row_y >= $box_lly && $row_y + $row_height <= $box_ury} {
            lappend candidates [list [expr {abs($row_y + $row_height / 2 - $y)}] $row_y]
        }
    }
    set best {}
    set best_distance inf
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance_y row_y
        if {$distance_y >= $best_distance} {
            break
        }
        foreach run [free_runs [dict get $rows $row_y]] {
            lassign $run llx urx start orient
            set llx [expr {max($llx, $box_llx)}]
            set urx [expr {min($urx, $box_urx)}]
            if {$urx - $llx < $width} {
                continue
            }
            set left [expr {min(max($x - $width / 2, $llx), $urx - $width)}]
            set left [expr {$start + (($left - $start) / $site) * $site}]
            if {$left < $llx} {
                incr left $site
            }
            if {$left + $width > $urx} {
                continue
            }
            set distance [expr {$distance_y + abs($left + $width / 2 - $x)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $left $row_y $orient]
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set tie_master [[ord::get_db] findMaster $kit(tie_master)]
set group 0
set count 0
set report [open $reports/spare_cells.rpt w]

foreach area $area_boxes {
    lassign $area area_name box columns rows_of_groups
    lassign $box llx lly urx ury
    for {set row_index 0} {$row_index < $rows_of_groups} {incr row_index} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($llx + ($column + 0.5) * ($urx - $llx) / double($columns))}]
            set y [expr {round($lly + ($row_index + 0.5) * ($ury - $lly) / double($rows_of_groups))}]

            set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
            set tie_net [odb::dbNet_create $block spare_${group}_low]
            [$tie findITerm LO] connect $tie_net

            set index 0
            foreach master_name [concat $kit(tie_master) $spares(group)] {
                if {$index == 0} {
                    set inst $tie
                } else {
                    set master [[ord::get_db] findMaster $master_name]
                    if {$master eq "NULL"} {
                        error "spares: no master $master_name"
                    }
                    set inst [odb::dbInst_create $block $master spare_${group}_$index]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                }
                set width [[$inst getMaster] getWidth]
                set spot [nearest_place rows $width $x $y $box]
                if {$spot eq ""} {
                    error "spares: no free sites for [$inst getName] in the $area_name"
                }
                lassign $spot left row_y orient
                $inst setOrient $orient
                $inst setLocation $left $row_y
                $inst setPlacementStatus LOCKED
                $inst setDoNotTouch 1
                occupy rows $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]
                puts $report [format "spare %-18s %-32s %10.3f %10.3f" [$inst getName] $master_name \
                                  [expr {double($left) / $dbu}] [expr {double($row_y) / $dbu}]]
                incr index
                incr count
            }
            $tie_net setDoNotTouch 1
            incr group
        }
    }
}
close $report
puts "spares: $count cells in $group groups"

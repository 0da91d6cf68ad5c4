# ==============================================================================
# picture_change.tcl: changed cells and nets of a routed level
# ==============================================================================

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
foreach lef $::env(PICTURE_MACRO_LEF) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ------------------------------------------------------------------------------
# Named objects
# ------------------------------------------------------------------------------

# Names are split on white space alone, as a Tcl list would drop the
# backslashes of escaped DEF names such as data\[3\].
proc names {variable} {
    if {![info exists ::env($variable)]} {
        return {}
    }
    return [regexp -all -inline {\S+} $::env($variable)]
}

set block [ord::get_db_block]
set instance_names [names PICTURE_INSTANCES]
set net_names [names PICTURE_NETS]
if {[llength $instance_names] + [llength $net_names] == 0} {
    error "picture_change: PICTURE_INSTANCES and PICTURE_NETS name nothing"
}

set missing {}
foreach name $instance_names {
    if {[$block findInst $name] eq "NULL"} {
        lappend missing "instance $name"
    }
}
foreach name $net_names {
    if {[$block findNet $name] eq "NULL"} {
        lappend missing "net $name"
    }
}
if {[llength $missing] > 0} {
    error "picture_change: no [join $missing {, no }] in $::env(PICTURE_DEF)"
}

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set area {}
proc cover {box} {
    global area
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$area eq {}} {
        set area $corners
        return
    }
    lassign $area x0 y0 x1 y1
    lassign $corners u0 v0 u1 v1
    set area [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
                  [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

foreach name $instance_names {
    cover [[$block findInst $name] getBBox]
}

# A net that has no wires yet is placed by its pins.
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach name $net_names {
    set net [$block findNet $name]
    set shapes 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                cover [$shape cget -shape]
                incr shapes
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            cover $box
            incr shapes
        }
    }
    if {$shapes == 0} {
        if {[llength [$net getBTerms]] + [llength [$net getITerms]] == 0} {
            error "picture_change: net $name has neither wires nor pins"
        }
        cover [$net getTermBBox]
    }
}

set margin 40.0
if {[info exists ::env(PICTURE_MARGIN)] && $::env(PICTURE_MARGIN) ne ""} {
    set margin $::env(PICTURE_MARGIN)
}
set units [$block getDbUnitsPerMicron]
lassign $area x0 y0 x1 y1
set microns [list [expr {$x0 / double($units) - $margin}] [expr {$y0 / double($units) - $margin}] \
                  [expr {$x1 / double($units) + $margin}] [expr {$y1 / double($units) + $margin}]]
puts "picture_change: area [format {%.2f %.2f %.2f %.2f} {*}$microns] um"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# Highlights need the GUI, which runs offscreen for the picture and closes.
# Every other net is hidden, so that the highlighted wires (magenta, group 3)
# and cells (yellow, group 1) stand out against the placement.
file delete $::env(PICTURE_PNG)
gui::show {
    foreach name $instance_names {
        gui::highlight_inst $name 1
    }
    foreach name $net_names {
        gui::highlight_net $name 3
    }
    save_image -width 1200 -area $microns \
        -display_option {{Instances/Physical/Fill cell} false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Clock false} \
        -display_option {Nets/Reset false} \
        -display_option {Nets/Scan false} \
        $::env(PICTURE_PNG)
} false

if {![file exists $::env(PICTURE_PNG)]} {
    error "picture_change: $::env(PICTURE_PNG) was not written"
}

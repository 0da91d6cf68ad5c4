# ==============================================================================
# setup.tcl: kit views, level settings and the last saved stage
# ==============================================================================

set_thread_count $::env(FLOW_THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {[info exists ::env(FLOW_IN)] && $::env(FLOW_IN) ne ""} {
    read_db $::env(FLOW_IN)
} else {
    read_lef $::env(KIT_TECH_LEF)
    read_lef $::env(KIT_CELL_LEF)
    foreach lef $::env(FLOW_MACRO_LEF) {
        read_lef $lef
    }
}

# A variant with more corners places against each scene that FLOW_SCENES
# names with its Liberty, and against the slow corner alone otherwise.
if {[info exists ::env(FLOW_SCENES)] && $::env(FLOW_SCENES) ne ""} {
    define_corners {*}[dict keys $::env(FLOW_SCENES)]
    dict for {scene libraries} $::env(FLOW_SCENES) {
        foreach liberty $libraries {
            read_liberty -corner $scene $liberty
        }
    }
} else {
    read_liberty $::env(KIT_LIBERTY)
    foreach liberty $::env(FLOW_MACRO_LIBERTY) {
        read_liberty $liberty
    }
}

if {![info exists ::env(FLOW_IN)] || $::env(FLOW_IN) eq ""} {
    read_verilog $::env(FLOW_NETLIST)
    link_design $::env(FLOW_LEVEL)
}

source [file join [file dirname [info script]] checks.tcl]
read_constraints $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Instances of a master, in the order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Memories of a role (register or instruction): the instances that the
# settings name, or else every instance of the role's master in name order
proc memories_of {role} {
    global floorplan
    if {![info exists floorplan(${role}_instances)]} {
        return [instances_of $floorplan(${role}_macro)]
    }
    set found {}
    foreach name $floorplan(${role}_instances) {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "memories_of: no instance $name among the $role memories"
        }
        lappend found $inst
    }
    return $found
}

source [file join [file dirname [info script]] kit.tcl]
source $::env(FLOW_SETTINGS)

set reports $::env(FLOW_REPORTS)
file mkdir $reports

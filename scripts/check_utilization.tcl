# ==============================================================================
# check_utilization.tcl: lane cell area over core area
# ==============================================================================

set check     check_utilization
set def       $::env(UTILIZATION_DEF)
set tolerance $::env(UTILIZATION_TOLERANCE)

foreach file [list $::env(KIT_TECH_LEF) $::env(KIT_CELL_LEF) $def $::env(UTILIZATION_SETTINGS)] {
    if {![file exists $file]} {
        puts "$check: FAIL $file: no such file"
        exit 1
    }
}

source $::env(UTILIZATION_SETTINGS)
set target $floorplan(utilization)

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(KIT_CELL_LEF)
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Taps, spare cells, the clock tree and repair buffers count as cells, as they
# did when the core was sized. Filler and decap cells, which the kit's LEF
# both marks as spacers, only take up space that is left over.
set core        [$block getCoreArea]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area   0.0
set cells       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
}
if {$cells == 0 || $core_area <= 0} {
    puts "$check: FAIL $def holds no placed cells"
    exit 1
}
set utilization [expr {$cell_area / $core_area}]

# Half a row of the core's height, as the core is sized to the nearest row
if {$tolerance eq "row"} {
    set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
    set tolerance [expr {$target * $row_height / 2.0 / $core_height}]
}

puts [format "%s: %s, %d cells, %.0f um2 of %.0f um2 core" $check $def $cells $cell_area $core_area]
puts [format "%s: utilization %.2f%%, target %.0f%% within %.2f points" \
          $check [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]

if {abs($utilization - $target) > $tolerance} {
    puts "$check: FAIL utilization outside [format {%.2f%% to %.2f%%} \
        [expr {100 * ($target - $tolerance)}] [expr {100 * ($target + $tolerance)}]]"
    exit 1
}
puts "$check: pass"

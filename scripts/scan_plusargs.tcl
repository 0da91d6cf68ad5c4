# ==============================================================================
# scan_plusargs.tcl: scan chain report to simulation plusargs
# ==============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scan_plusargs.tcl SCAN_CHAINS_REPORT"
    exit 2
}
set report [lindex $argv 0]
if {![file exists $report]} {
    puts stderr "scan_plusargs: $report: no such file"
    exit 1
}

# Lines read: chain INDEX CLOCK SCAN_IN SCAN_OUT FLOPS
set handle [open $report]
set chains 0
set plusargs {}
while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    if {![regexp {^chain\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} [string trim $line] \
              -> index clock scan_in scan_out flops]} {
        puts stderr "scan_plusargs: $report: unreadable line: $line"
        exit 1
    }
    if {$index != $chains} {
        puts stderr "scan_plusargs: $report: chain $index listed where $chains was due"
        exit 1
    }
    # The testbench drives chain k from scan_in[k] and reads scan_out[k]
    if {$scan_in ni [list scan_in "scan_in\[$index\]"] || $scan_out ni [list scan_out "scan_out\[$index\]"]} {
        puts stderr "scan_plusargs: $report: chain $index runs from $scan_in to $scan_out"
        exit 1
    }
    lappend plusargs "+length$index=$flops" "+clock$index=$clock"
    incr chains
}
close $handle

if {$chains == 0} {
    puts stderr "scan_plusargs: $report: no chains"
    exit 1
}
puts "+chains=$chains"
puts [join $plusargs "\n"]

# ==============================================================================
# connect.tcl: spare cells joined into the slave's refusal
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow setup_corners.tcl]

set block  [ord::get_db_block]
set report [open $::env(FLOW_REPORTS)/cr1_connect.rpt w]

proc note {text} {
    upvar #0 report report
    puts $report $text
    puts "cr1: $text"
}

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Released parasitics, made by sign-off's kind of extraction from the DEF
read_spef -corner slow $::env(FLOW_START_SPEF)/vsu_$::env(SLOW_CORNER).spef
read_spef -corner fast $::env(FLOW_START_SPEF)/vsu_$::env(FAST_CORNER).spef

proc find {kind name} {
    set object [[ord::get_db_block] find$kind $name]
    if {$object eq "NULL"} {
        error "cr1: no [string tolower $kind] $name in the released database"
    }
    return $object
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return [lsort $loads]
}

proc expect {what found wanted} {
    if {$found ne $wanted} {
        error "cr1: $what is {$found}, not {$wanted}: the database is not release 2.0's"
    }
}

# ------------------------------------------------------------------------------
# Nets of the change
# ------------------------------------------------------------------------------

# ahb_hprot[1] drives nothing in release 2.0. ahb_haddr[0] enters through
# input4965 (buf_1), whose output net4966 feeds only the word check
# _13681_ (nor4_1, with ahb_hsize[0], ahb_hsize[2] and ahb_haddr[1]). That
# gate decides only the refusal, so the change goes in at its B pin.
# ahb_hwrite enters through input5019 (clkbuf_1), whose net5020 feeds
# pending_write and the decode, and is only tapped, never cut, since a gate
# ahead of it would change the register that captures it.
set hprot_net   [[find BTerm ahb_hprot\[1\]] getNet]
set address_net [find Net net4966]
set write_net   [find Net net5020]
set word_gate   [find Inst _13681_]

expect "the loads of ahb_hprot\[1\]"  [loads_of $hprot_net]   {}
expect "the loads of net4966"        [loads_of $address_net] {_13681_/B}
expect "the loads of net5020"        [loads_of $write_net]   {_13691_/B _24885_/B2}
expect "the master of _13681_"       [[$word_gate getMaster] getName] sky130_fd_sc_hd__nor4_1
expect "the driver of net4966"       [[[$address_net getFirstOutput] getInst] getName] input4965

# ------------------------------------------------------------------------------
# Hold need
# ------------------------------------------------------------------------------

# The AHB input delays count from the mean hclk register arrival, so the
# insertion cancels out of a port path's hold. The new path from ahb_hprot[1]
# joins the word check at the cut pin, and its hold slack is that of the
# worst path through the pin today, less today's delay from ahb_haddr[0] to
# the pin, plus the new path's delay to it.
set cut_pin [get_pins _13681_/B]
foreach corner {slow fast} {
    set path    [lindex [find_timing_paths -path_delay min -through $cut_pin -scenes $corner] 0]
    set slack   [get_property $path slack]
    set arrival ""
    set start   ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq "ahb_haddr\[0\]"} {
            set start [get_property $point arrival]
        }
        if {[get_full_name $pin] eq "_13681_/B"} {
            set arrival [get_property $point arrival]
        }
    }
    if {$start eq "" || $arrival eq ""} {
        error "cr1: the worst hold path through _13681_/B at $corner does not start at ahb_haddr\[0\]"
    }
    set need [expr {($arrival - $start) - $slack}]
    note [format "hold at %-4s through _13681_/B: slack %.3f ns, ahb_haddr\[0\] to the pin %.3f ns, so the new path needs at least %.3f ns from ahb_hprot\[1\] to the pin" \
              $corner $slack [expr {$arrival - $start}] $need]
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# Group 24 is the southwest column's lower group, about 70 um from the
# ahb_hprot[1] pin and 50 um from the word check. Its tie cell's low output
# holds every spare input; its high output is unused until now.
set tie      [find Inst spare_24_tie]
set low_net  [find Net spare_24_low]
set inverter [find Inst spare_24_1]
set nand     [find Inst spare_24_3]
set mux      [find Inst spare_24_5]

foreach {inst master} [list $inverter sky130_fd_sc_hd__inv_2 $nand sky130_fd_sc_hd__nand2_2 \
                           $mux sky130_fd_sc_hd__mux2_2 $tie sky130_fd_sc_hd__conb_1] {
    expect "the master of [$inst getName]" [[$inst getMaster] getName] $master
}
foreach inst [list $inverter $nand $mux] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            expect "the net of [$inst getName]/[[$iterm getMTerm] getName]" [[$iterm getNet] getName] spare_24_low
        }
        if {[$iterm isOutputSignal]} {
            expect "the net of [$inst getName]/[[$iterm getMTerm] getName]" [$iterm getNet] NULL
        }
    }
}
expect "the net of spare_24_tie/HI" [[$tie findITerm HI] getNet] NULL

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# The spares and the tie net are untouchable for the flow's repairs, so the
# mark is lifted for the change alone and set again after it.
foreach object [list $inverter $nand $mux $tie $low_net] {
    $object setDoNotTouch 0
}

proc join_pin {inst pin net why} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        note [format "cut  %-22s from %-18s" "[$inst getName]/$pin" [[$iterm getNet] getName]]
        $iterm disconnect
    }
    $iterm connect $net
    note [format "join %-22s to   %-18s %s" "[$inst getName]/$pin" [$net getName] $why]
}

set hprot_n  [odb::dbNet_create $block cr1_hprot_n]
set allowed  [odb::dbNet_create $block cr1_write_allowed]
set address  [odb::dbNet_create $block cr1_haddr0]
set high_net [odb::dbNet_create $block spare_24_high]

# hprot_n = ~ahb_hprot[1]
join_pin $inverter A $hprot_net "ahb_hprot\[1\] enters through a spare inverter, as every switching port has a driver"
join_pin $inverter Y $hprot_n   "inverted privilege bit"

# allowed = ~(ahb_hwrite & ~ahb_hprot[1]), 0 for a write in user mode
join_pin $nand A $write_net "tap of the buffered ahb_hwrite"
join_pin $nand B $hprot_n   "user mode"
join_pin $nand Y $allowed   "0 for a user write"

# haddr0 = allowed ? ahb_haddr[0] : 1, so that a user write fails the word check
join_pin $tie HI $high_net    "constant 1 for the mux's refused input"
join_pin $mux A0 $high_net    "a user write reads as a misaligned address"
join_pin $mux A1 $address_net "the buffered ahb_haddr\[0\] for every other transfer"
join_pin $mux S  $allowed     "select"
join_pin $mux X  $address     "address bit 0 as the word check sees it"
join_pin $word_gate B $address "the word check, which decides only the refusal"

foreach object [list $inverter $nand $mux $tie $low_net] {
    $object setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again. The
# other nets keep theirs exactly.
set changed [list $hprot_net $address_net $write_net $low_net $hprot_n $allowed $address $high_net]
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    note [format "route %-18s %s" [$net getName] [loads_of $net]]
}

set names [open $::env(FLOW_CHANGED_NETS) w]
foreach net $changed {
    puts $names [$net getName]
}
close $names
close $report

write_def $::env(FLOW_OUT)

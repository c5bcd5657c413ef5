#!/usr/bin/env tclsh

if {[llength $argv] < 1} {
    puts stderr "usage: check_vt_mix.tcl NETLIST \[MAX_SLVT_PCT\]"
    exit 2
}
set netlist [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 28.0}]

if {[catch {open $netlist r} channel]} {
    puts stderr "FAIL vt_mix: cannot read $netlist"
    exit 1
}

# COUNT CELLS BY FLAVOUR
# Physical-only cells (taps, fill, decap) carry no logic and are left out.
array set count {L 0 R 0 SL 0 SRAM 0}
set total 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(} $line -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} continue
    incr count($flavour)
    incr total
}
close $channel

if {$total == 0} {
    puts stderr "FAIL vt_mix: no kit cells found in $netlist"
    exit 1
}

# REPORT
set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d, SRAM-Vt %d" $total $count(L) $count(R) $count(SL) $count(SRAM)]
puts [format "FIGURE slvt_pct %.2f" $share]
if {$share > $limit} {
    puts [format "FAIL vt_mix: SLVT %.2f%% of cells, limit %.1f%%" $share $limit]
    exit 1
}
puts [format "PASS vt_mix: SLVT %.2f%% of cells, limit %.1f%%" $share $limit]

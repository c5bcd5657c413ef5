#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: spef_drop_net.tcl GOOD.spef BAD.spef NET"
    exit 2
}
lassign $argv good bad net

set input [open $good r]
set output [open $bad w]
set index ""
set dropping 0
set dropped 0
while {[gets $input line] >= 0} {
    if {$index eq "" && [regexp {^\*(\d+) (\S+)$} $line -> number name] && $name eq $net} {
        set index $number
    }
    if {$index ne "" && [regexp {^\*D_NET \*(\d+) } $line -> number] && $number eq $index} {
        set dropping 1
        set dropped 1
    }
    if {!$dropping} {
        puts $output $line
    } elseif {$line eq "*END"} {
        set dropping 0
    }
}
close $input
close $output
if {!$dropped} {
    puts stderr "net $net has no D_NET in $good"
    exit 1
}
puts "wrote $bad without the parasitics of $net"

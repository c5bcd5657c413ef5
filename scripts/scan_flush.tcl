#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: scan_flush.tcl PLACED_ODB CHAIN_REPORT OUT_DIR"
    exit 2
}
lassign $argv odb chain_report out_dir
file mkdir $out_dir
source [file join [file dirname [info script]] cell_models.tcl]

# NETLIST WITH CHAINS
set script $out_dir/write_netlist.tcl
set channel [open $script w]
puts $channel "read_db $odb\nwrite_verilog $out_dir/scan_netlist.v"
close $channel
if {[catch {exec openroad -no_init -no_splash -exit $script 2>@1} message]} {
    puts $message
    puts "FAIL scan_flush: the netlist could not be written from $odb"
    exit 1
}

# EXPECTED LENGTHS
if {[catch {open $chain_report r} channel]} {
    puts "FAIL scan_flush: cannot read $chain_report"
    exit 1
}
set expected {}
foreach {line chain flops} [regexp -all -inline -line {^chain\s+(\d+)\s+(\d+) flops} [read $channel]] {
    dict set expected $chain $flops
}
close $channel
if {[dict size $expected] == 0} {
    puts "FAIL scan_flush: no chains listed in $chain_report"
    exit 1
}

# BUILD AND RUN
set channel [open $out_dir/scan_netlist.v r]
set netlist [read $channel]
close $channel
if {![regexp {input\s+\[(\d+):0\]\s+cfg_chan_base} $netlist -> msb]} {
    puts "FAIL scan_flush: cfg_chan_base not found in the netlist"
    exit 1
}
set models [write_cell_models $out_dir]
set longest [tcl::mathfunc::max {*}[dict values $expected]]
set sources [list tests/scan_flush/channel_group_flush_tb.v $out_dir/scan_netlist.v {*}$models]
set defines [list -DCHAN_BASE_BITS=[expr {$msb + 1}] -Pchannel_group_flush_tb.CYCLES=[expr {2 * $longest + 200}]]
if {[catch {exec iverilog -g2012 {*}$defines -o $out_dir/scan_flush.vvp -s channel_group_flush_tb {*}$sources 2>@1} message]} {
    puts $message
    puts "FAIL scan_flush: iverilog did not build the run"
    exit 1
}
if {[catch {exec vvp -n $out_dir/scan_flush.vvp 2>@1} output]} {
    puts $output
    puts "FAIL scan_flush: vvp stopped"
    exit 1
}

# COMPARE
set failures 0
dict for {chain flops} $expected {
    if {![regexp -line "^CHAIN $chain (\\d+) (\\d)" $output -> delay inverted]} {
        puts "FAIL scan_flush: chain $chain does not return its input"
        incr failures
    } elseif {$delay != $flops} {
        puts "FAIL scan_flush: chain $chain returns its input after $delay edges, not its $flops flops"
        incr failures
    } else {
        puts "PASS scan_flush: chain $chain shifts through $flops flops (inverted $inverted)"
    }
}
exit [expr {$failures > 0}]

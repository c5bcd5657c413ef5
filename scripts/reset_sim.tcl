#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: reset_sim.tcl TOP_NETLIST PARTITION_NETLIST|- OUT_DIR"
    exit 2
}
lassign $argv top_netlist partition_netlist out_dir
file mkdir $out_dir
source [file join [file dirname [info script]] cell_models.tcl]
set models [write_cell_models $out_dir]

# BUILD AND RUN
set sources [list \
    tests/reset_sim/reset_sim_tb.v \
    tests/reset_sim/serdes_phy_ready.v \
    views/fakeram7_64x256/fakeram7_64x256.v \
    $top_netlist {*}[expr {$partition_netlist eq "-" ? "" : $partition_netlist}] {*}$models]
if {[catch {exec iverilog -g2012 -o $out_dir/reset_sim.vvp -s reset_sim_tb {*}$sources 2>@1} message]} {
    puts "FAIL reset_sim: iverilog did not build the run"
    puts $message
    exit 1
}
if {[catch {exec vvp -n $out_dir/reset_sim.vvp 2>@1} output]} {
    puts $output
    puts "FAIL reset_sim: vvp stopped"
    exit 1
}
puts $output
if {![regexp -line {^PASS reset_sim} $output] || [regexp -line {^FAIL} $output]} {
    exit 1
}

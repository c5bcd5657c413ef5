#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: reset_sim.tcl TOP_NETLIST PARTITION_NETLIST OUT_DIR"
    exit 2
}
lassign $argv top_netlist partition_netlist out_dir
file mkdir $out_dir
set platform $::env(FLOW_HOME)/platforms/asap7

# CELL MODELS
# The kit ships four-state models for RVT only. The LVT and SLVT cells have
# the same functions, so run-time copies are made under their names. Their
# specify blocks carry only timing, and Icarus rejects some of them, so the
# copies leave them out and wire the delayed inputs that they drove straight
# to the pins.
proc model_text {source} {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    regsub -all {specify.*?endspecify} $text {} text
    set done {}
    foreach {line names} [regexp -all -inline -line {^\s*wire\s+(delayed_[^;]+);} $text] {
        if {[dict exists $done $line]} continue
        dict set done $line 1
        set assigns {}
        foreach name [split [string map {" " ""} $names] ,] {
            append assigns "\tassign $name = [string range $name 8 end];\n"
        }
        set text [string map [list $line "$line\n$assigns"] $text]
    }
    return $text
}

set models {}
foreach source [glob $platform/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] {
    set text [model_text $source]
    foreach flavour {R L SL} {
        set target $out_dir/[file rootname [file tail $source]]_$flavour.v
        set channel [open $target w]
        puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
        close $channel
        lappend models $target
    }
}
set channel [open $out_dir/fakeram_256x128.v w]
puts $channel [model_text $platform/verilog/fakeram_256x128.v]
close $channel

# BUILD AND RUN
set sources [list \
    tests/reset_sim/reset_sim_tb.v \
    tests/reset_sim/serdes_phy_ready.v \
    $out_dir/fakeram_256x128.v \
    views/fakeram7_64x256/fakeram7_64x256.v \
    $top_netlist $partition_netlist {*}$models]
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

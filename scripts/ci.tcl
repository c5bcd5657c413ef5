#!/usr/bin/env tclsh
# Every check runs even after another has failed. A failing own check whose
# name stands as a row in signoff/pending is a listed miss and does not stop
# the run; anything else that fails does.

set out build/ci
file mkdir $out
set passed 0
set failed 0
set listed 0

set pending {}
if {![catch {open signoff/pending r} channel]} {
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)} $line -> key]} { lappend pending $key }
    }
    close $channel
}

# One step: its command, its log, and what counts as passing
proc step {name command {pattern {}}} {
    global out passed failed listed pending
    set log $out/$name.log
    puts "== $name"
    set started [clock seconds]
    set code [catch {exec {*}$command >& $log} message]
    set seconds [expr {[clock seconds] - $started}]
    set channel [open $log r]
    set text [read $channel]
    close $channel
    set ok [expr {$code == 0}]
    if {$ok && $pattern ne "" && ![regexp -line $pattern $text]} { set ok 0 }
    foreach line [lrange [split [string trimright $text] \n] end-5 end] { puts "   $line" }
    if {$ok} {
        puts "PASS $name ($seconds s)"
        incr passed
    } elseif {$name in $pending} {
        puts "MISS $name ($seconds s): listed in signoff/pending"
        incr listed
    } else {
        puts "FAIL $name ($seconds s): see $log"
        incr failed
    }
}

set verdict {^SIGNOFF (PARTIAL|OPEN|PASS) }

# FUNCTION
step signoff_function [list signoff run signoff/nabarlek_seq.toml --only lock,design,bench,coverage,mutants --out $out/top_function] $verdict
step signoff_partition_design [list signoff run signoff/channel_group.toml --only lock,design --out $out/partition_design] $verdict

# PARTITION THROUGH PLACEMENT
step place_channel_group [list make place LEVEL=channel_group]
step early_channel_group [list signoff run signoff/channel_group.toml --early build/channel_group/4_place.odb --out $out/partition_early] $verdict
step check_floorplan_channel_group [list env LEVEL=channel_group ODB=build/channel_group/4_place.odb FLOW_SETTINGS=flow/config/channel_group.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl]
step scan_flush_channel_group [list tclsh scripts/scan_flush.tcl build/channel_group/4_place.odb build/channel_group/reports/4_place_scan_chains.txt $out/scan_flush]
step vt_mix_channel_group [list tclsh scripts/check_vt_mix.tcl build/channel_group/1_synth.v]

# TOP FROM SYNTHESIS
step synth_nabarlek_seq [list make synth LEVEL=nabarlek_seq]
step early_nabarlek_seq [list signoff run signoff/nabarlek_seq.toml --early build/nabarlek_seq/1_synth.v --out $out/top_early] $verdict
step vt_mix_nabarlek_seq [list tclsh scripts/check_vt_mix.tcl build/nabarlek_seq/1_synth.v]
step reset_sim [list tclsh scripts/reset_sim.tcl build/nabarlek_seq/1_synth.v build/channel_group/1_synth.v $out/reset_sim]

if {$listed > 0} { puts "$listed failed checks are listed in signoff/pending" }
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]

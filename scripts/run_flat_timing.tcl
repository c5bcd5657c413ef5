#!/usr/bin/env tclsh

set usage "usage: run_flat_timing.tcl OUT_DIR \[-top_report FILE\] \[-top_netlist FILE\] \[-top_spef FILE\] \[-group_netlist FILE\] \[-group_spef FILE\] \[-sdc MODE FILE\] \[-only MODE/CORNER\] \[-development\]"
if {[llength $argv] < 1} {
    puts stderr $usage
    exit 2
}
cd [file dirname [file dirname [file normalize [info script]]]]
set out_dir [file normalize [lindex $argv 0]]

set top_report ""
set top_netlist build/nabarlek_seq/6_final.v
set top_spef build/nabarlek_seq/6_final.spef
set group_netlist build/channel_group/6_final.v
set group_spef build/channel_group/6_final.spef
set sdc [dict create func constraints/nabarlek_seq.sdc shift constraints/nabarlek_seq_shift.sdc]
set runs {func/ss func/ff shift/ss shift/ff}
set only {}
set development 0
set options [lrange $argv 1 end]
while {[llength $options] > 0} {
    set options [lassign $options option]
    switch -- $option {
        -top_report { set options [lassign $options top_report] }
        -top_netlist { set options [lassign $options top_netlist] }
        -top_spef { set options [lassign $options top_spef] }
        -group_netlist { set options [lassign $options group_netlist] }
        -group_spef { set options [lassign $options group_spef] }
        -sdc {
            set options [lassign $options mode file]
            dict set sdc $mode $file
        }
        -only {
            set options [lassign $options run]
            lappend only $run
        }
        -development { set development 1 }
        default {
            puts stderr $usage
            exit 2
        }
    }
}
if {[llength $only] > 0} {
    set runs $only
}
file mkdir $out_dir

# TOP FIGURES
# The top's own timing, with the partition read through its abstract, in
# either the flow's figure lines (func mode) or sign-off's report.json.
set top_figures {}
if {$top_report ne ""} {
    if {[catch {open $top_report r} channel]} {
        puts "FAIL flat_timing: cannot read the top's report $top_report"
        exit 2
    }
    set text [read $channel]
    close $channel
    foreach {line check mode corner value} [regexp -all -inline {"(setup|hold)_slack_(func|shift)_(SS|FF)_ns":\s*(-?[0-9.eE+-]+)} $text] {
        dict set top_figures $mode/[string tolower $corner] $check [expr {1000.0 * $value}]
    }
    foreach {line corner setup tns hold} [regexp -all -line -inline {^.*\m(ss|ff)\s+setup\s+(-?[0-9.]+) ps\s+tns\s+(-?[0-9.]+) ps\s+hold\s+(-?[0-9.]+) ps\s*$} $text] {
        dict set top_figures func/$corner [dict create setup $setup tns $tns hold $hold]
    }
    if {[dict size $top_figures] == 0} {
        puts "FAIL flat_timing: no slack figures found in $top_report"
        exit 2
    }
}

# RUNS
# One corner a session, since several corners in one session mix the
# latencies of the generated clocks.
set summary [open $out_dir/summary.txt w]
if {$development} {
    puts $summary "development run: the top's parasitics are missing or estimated, so these are not sign-off figures"
}
set errors 0
set misses 0
foreach run $runs {
    lassign [split $run /] mode corner
    set run_dir $out_dir/${mode}_$corner
    file delete -force $run_dir
    file mkdir $run_dir
    if {![dict exists $sdc $mode] || $corner ni {ss ff}} {
        puts "FAIL flat_timing $run: unknown mode or corner"
        incr errors
        continue
    }
    set environment [list MODE=$mode CORNER=$corner MODE_SDC=[dict get $sdc $mode] RUN_DIR=$run_dir \
        TOP_NETLIST=$top_netlist TOP_SPEF=$top_spef DEVELOPMENT=$development \
        GROUP_NETLIST=$group_netlist GROUP_SPEF=$group_spef]
    puts "== flat timing $run"

    # A session that runs past 30 minutes is stopped and fails.
    set code [catch {exec env {*}$environment /usr/bin/time -f "%e %M" -o $run_dir/time.txt timeout 1800 \
        sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $run_dir/sta.log 2>@1} message]
    if {$code != 0 && [lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set message "exit code [lindex $::errorCode 2]"
    }
    set channel [open $run_dir/sta.log r]
    set log [read $channel]
    close $channel
    set seconds 0.0
    set kilobytes 0
    if {![catch {open $run_dir/time.txt r} channel]} {
        regexp -line {^([0-9.]+) ([0-9]+)$} [read $channel] -> seconds kilobytes
        close $channel
    }
    set cost [format "%.0f s, %.1f GB" $seconds [expr {$kilobytes / 1048576.0}]]

    if {[regexp -line {^FAIL flat_timing .*$} $log failure]} {
        puts "$failure ($cost)"
        puts $summary [format "%-5s %-2s ERROR %s" $mode $corner $failure]
        incr errors
        continue
    }
    set result ""
    if {$code == 0 && ![catch {open $run_dir/result.txt r} channel]} {
        set result [string trim [read $channel]]
        close $channel
    }
    set number {(-?[0-9]+\.[0-9])}
    if {![regexp "^$mode +$corner setup +$number tns +$number hold +$number tns +$number unloaded (\\d+) excused (\\d+)\$" \
            $result -> setup setup_tns hold hold_tns unloaded excused]} {
        foreach line [lrange [split [string trimright $log] \n] end-5 end] { puts "   $line" }
        puts "FAIL flat_timing $run: the session stopped without a result ($message), see $run_dir/sta.log ($cost)"
        puts $summary [format "%-5s %-2s ERROR no result, see %s" $mode $corner $run_dir/sta.log]
        incr errors
        continue
    }

    # RESULT AGAINST ZERO SLACK
    set verdict [expr {$setup >= 0.0 && $hold >= 0.0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr misses
    }
    set line [format "%-5s %-2s setup %9.1f ps  tns %12.1f ps  hold %9.1f ps  tns %12.1f ps" \
        $mode $corner $setup $setup_tns $hold $hold_tns]
    if {[dict exists $top_figures $run]} {
        set figures [dict get $top_figures $run]
        append line "  top alone:"
        foreach check {setup tns hold} {
            if {[dict exists $figures $check]} {
                append line [format " %s %.1f ps" $check [dict get $figures $check]]
            }
        }
    } elseif {$top_report eq ""} {
        append line "  top alone: no report given"
    } else {
        append line "  top alone: not in the report"
    }
    puts $summary "$line  $verdict"
    puts "$verdict flat_timing $run: $line ($cost)"
    if {$development} {
        puts "   development run: $excused top drivers without full parasitics were excused"
    }
    set channel [open $run_dir/worst_paths.txt r]
    foreach path [lrange [split [read $channel] \n] 1 3] { puts "   $path" }
    close $channel
}
close $summary

if {$top_report eq ""} {
    puts "no report of the top's own timing was given, so no figure of the top alone is shown"
}
if {$development} {
    puts "development run: the top's parasitics are missing or estimated, so these are not sign-off figures"
}
if {$errors > 0} {
    puts "FAIL flat_timing: $errors of [llength $runs] runs did not complete"
    exit 2
}
if {$misses > 0} {
    puts "FAIL flat_timing: $misses of [llength $runs] runs miss zero slack"
    exit 1
}
if {$development} {
    puts "FAIL flat_timing: a development run is no sign-off result"
    exit 2
}
puts "PASS flat_timing: [llength $runs] runs meet zero slack"

#!/usr/bin/env tclsh

set usage "usage: run_flat_timing.tcl OUT_DIR \[-handoff DIR\] \[-top_report FILE\] \[-sdc MODE FILE\] \[-only MODE/CORNER\] \[-threads N\]"
if {[llength $argv] < 1} {
    puts stderr $usage
    exit 2
}
cd [file dirname [file dirname [file normalize [info script]]]]
set out_dir [file normalize [lindex $argv 0]]

set handoff build/handoff
set top_report ""
set sdc {}
set runs {func/ss func/ff shift/ss shift/ff}
set only {}
set threads 4
set options [lrange $argv 1 end]
while {[llength $options] > 0} {
    set options [lassign $options option]
    switch -- $option {
        -handoff { set options [lassign $options handoff] }
        -top_report { set options [lassign $options top_report] }
        -sdc {
            set options [lassign $options mode file]
            dict set sdc $mode $file
        }
        -only {
            set options [lassign $options run]
            lappend only $run
        }
        -threads { set options [lassign $options threads] }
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

# The hand-off SDC of each mode and corner holds the port budgets as the
# top's own session at that corner measured them, against a top register
# near the mean arrival of that corner. The committed SDC, read on the flat
# netlist, would measure the mean over the partitions' registers too and
# move every port budget. -sdc MODE FILE gives one file for every corner of
# a mode.
proc mode_sdc {mode corner} {
    global sdc handoff
    if {[dict exists $sdc $mode]} {
        return [dict get $sdc $mode]
    }
    return $handoff/nabarlek_seq/nabarlek_seq_${mode}_$corner.sdc
}

# TOP FIGURES
# The top's own sign-off reads each partition through its abstract. Its
# report gives, for each check, mode and corner, the worst slack with its
# path and the count and sum of the endpoints that miss.
set top_figures {}
if {$top_report ne ""} {
    if {[catch {open $top_report r} channel]} {
        puts "FAIL flat_timing: cannot read the top's report $top_report"
        exit 2
    }
    set text [read $channel]
    close $channel
    set item {"name": "(setup|hold|recovery|removal|output_setup|output_hold)/(func|shift)/(SS|FF)",\s*"status": "\w+",\s*"text": "([^"]*)"}
    foreach {line check mode corner detail} [regexp -all -inline $item $text] {
        if {![regexp {^(-?[0-9.eE+-]+) ns \(at least 0\), (.*?)(?:; (\d+) of \d+ endpoints miss, by ([0-9.]+) ns in all)?$} \
                $detail -> slack path misses tns]} {
            puts "FAIL flat_timing: unexpected item text in $top_report: $detail"
            exit 2
        }
        if {$misses eq ""} {
            set misses 0
            set tns 0.0
        }
        dict set top_figures $mode/[string tolower $corner] $check \
            [list [expr {1000.0 * $slack}] $misses [expr {$misses == 0 ? 0.0 : -1000.0 * $tns}] $path]
    }
    if {[dict size $top_figures] == 0} {
        puts "FAIL flat_timing: no slack items found in $top_report"
        exit 2
    }
}

# RUNS
# One corner a session, since several corners in one session mix the
# latencies of the generated clocks.
set summary [open $out_dir/summary.txt w]
set errors 0
set misses 0
foreach run $runs {
    lassign [split $run /] mode corner
    set run_dir $out_dir/${mode}_$corner
    file delete -force $run_dir
    file mkdir $run_dir
    if {$mode ni {func shift} || $corner ni {ss ff}} {
        puts "FAIL flat_timing $run: unknown mode or corner"
        incr errors
        continue
    }
    set environment [list MODE=$mode CORNER=$corner MODE_SDC=[mode_sdc $mode $corner] RUN_DIR=$run_dir HANDOFF=$handoff]
    puts "== flat timing $run"

    # A session that runs past 30 minutes is stopped and fails.
    set code [catch {exec env {*}$environment /usr/bin/time -f "%e %M" -o $run_dir/time.txt timeout 1800 \
        sta -no_init -no_splash -threads $threads -exit scripts/flat_timing.tcl > $run_dir/sta.log 2>@1} message]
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
    if {![regexp "^$mode +$corner setup +$number tns +$number hold +$number tns +$number unloaded (\\d+)\$" \
            $result -> setup setup_tns hold hold_tns unloaded]} {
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
    set line [format "%-5s %-2s setup %9.1f ps  tns %12.1f ps  hold %9.1f ps  tns %12.1f ps  %s" \
        $mode $corner $setup $setup_tns $hold $hold_tns $verdict]
    puts $summary $line
    puts "$verdict flat_timing $run: $line ($cost)"

    # BESIDE THE TOP ALONE
    # Each check of the top's report beside the same check on the top's own
    # endpoints in the flat run, and on the endpoints inside the partitions.
    set flat {}
    set channel [open $run_dir/checks.txt r]
    foreach row [split [string trim [read $channel]] \n] {
        if {![regexp {^(\S+) (top|partition) worst (-?[0-9.]+) misses (\d+) tns (-?[0-9.]+) path (.*)$} $row -> check level slack count tns path]} {
            puts "FAIL flat_timing $run: unexpected line in checks.txt: $row"
            incr errors
            continue
        }
        # Sign-off's setup and hold items take latch endpoints with the
        # flip-flops', so the flat run's latch checks join them here.
        set check [string map {latch_setup setup latch_hold hold} $check]
        if {[dict exists $flat $check $level]} {
            lassign [dict get $flat $check $level] other other_count other_tns other_path
            if {$other < $slack} {
                set path $other_path
                set slack $other
            }
            set count [expr {$count + $other_count}]
            set tns [expr {$tns + $other_tns}]
        }
        dict set flat $check $level [list $slack $count $tns $path]
    }
    close $channel
    set header [format "   %-12s %28s %28s %28s  %s" check "top alone (worst, misses, tns)" "flat, top endpoints" "flat, partition endpoints" "difference"]
    puts $header
    puts $summary $header
    foreach check {setup recovery output_setup hold removal output_hold} {
        set cells {}
        foreach figures [list \
                [expr {[dict exists $top_figures $run $check] ? [dict get $top_figures $run $check] : {}}] \
                [expr {[dict exists $flat $check top] ? [dict get $flat $check top] : {}}] \
                [expr {[dict exists $flat $check partition] ? [dict get $flat $check partition] : {}}]] {
            if {$figures eq ""} {
                lappend cells [format %28s "-"]
            } else {
                lassign $figures slack count tns
                lappend cells [format "%9.1f %6d %11.1f" $slack $count $tns]
            }
        }
        set difference ""
        if {[dict exists $top_figures $run $check] && [dict exists $flat $check top]} {
            set delta [expr {[lindex [dict get $flat $check top] 0] - [lindex [dict get $top_figures $run $check] 0]}]
            set difference [format "%+.1f ps%s" $delta [expr {abs($delta) > 1.0 ? " (over 1 ps)" : ""}]]
        }
        set row [format "   %-12s %s %s %s  %s" $check {*}$cells $difference]
        puts $row
        puts $summary $row
    }
    # REGISTERS BEHIND A GATE HELD OFF
    # Sign-off leaves the registers behind a clock gate whose enable is held
    # at 0 and test pin at 1 unclocked in shift; this run times them, and
    # gives their D and SI pins here.
    if {[catch {open $run_dir/gated.txt r} channel]} {
        puts "FAIL flat_timing $run: no gated.txt in $run_dir"
        incr errors
    } else {
        set lines [split [string trim [read $channel]] \n]
        close $channel
        if {![regexp {^registers (\d+)$} [lindex $lines 0] -> gated_count]} {
            puts "FAIL flat_timing $run: unexpected first line in gated.txt: [lindex $lines 0]"
            incr errors
        } else {
            puts $summary "   registers behind a clock gate held off (enable 0, test pin 1): $gated_count"
            puts "   registers behind a clock gate held off (enable 0, test pin 1): $gated_count"
            foreach row [lrange $lines 1 end] {
                if {![regexp {^(D|SI) +(setup|hold|held) +pins \d+( worst -?[0-9.]+ path .*)?$} $row]} {
                    puts "FAIL flat_timing $run: unexpected line in gated.txt: $row"
                    incr errors
                    continue
                }
                puts $summary "     $row"
                puts "     $row"
            }
        }
    }
    foreach check {setup hold} {
        foreach level {top partition} {
            if {[dict exists $flat $check $level]} {
                puts $summary "   worst $check, $level: [lindex [dict get $flat $check $level] 3]"
            }
        }
        if {[dict exists $top_figures $run $check]} {
            puts $summary "   worst $check, top alone: [lindex [dict get $top_figures $run $check] 3]"
        }
    }
    if {$top_report eq ""} {
        puts $summary "   no report of the top alone was given"
    }
}
close $summary

if {$top_report eq ""} {
    puts "no report of the top's own timing was given, so no figure of the top alone is shown"
}
if {$errors > 0} {
    puts "FAIL flat_timing: $errors of [llength $runs] runs did not complete"
    exit 2
}
if {$misses > 0} {
    puts "FAIL flat_timing: $misses of [llength $runs] runs miss zero slack"
    exit 1
}
puts "PASS flat_timing: [llength $runs] runs meet zero slack"

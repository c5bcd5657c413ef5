foreach name {MODE CORNER MODE_SDC RUN_DIR HANDOFF} {
  if {![info exists ::env($name)]} {
    puts "usage: MODE=func|shift CORNER=ss|ff MODE_SDC=FILE RUN_DIR=DIR HANDOFF=DIR sta -no_init -exit scripts/flat_timing.tcl"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set run_dir $::env(RUN_DIR)
set handoff $::env(HANDOFF)
file mkdir $run_dir

proc stop {message} {
  puts "FAIL flat_timing $::mode/$::corner: $message"
  exit 2
}

# Run a command with its log captured, echo the log, and return it.
proc logged {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    stop "$command: $message"
  }
  return $log
}

# INPUTS
# Both levels and the PHY are read from the hand-off views.
set top_netlist $handoff/nabarlek_seq/nabarlek_seq.v
set top_spef $handoff/nabarlek_seq/nabarlek_seq_$corner.spef
set group_netlist $handoff/channel_group/channel_group.v
set group_spef $handoff/channel_group/channel_group_$corner.spef
set phy_liberty $handoff/serdes_phy/serdes_phy_$corner.lib

set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
set tag [string toupper $corner]
set liberty_files {}
set sequential_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  lappend sequential_files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAMs have a typical view only, which stands in at every corner.
lappend liberty_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x256.lib $phy_liberty
foreach file [concat $::env(MODE_SDC) $top_netlist $top_spef $group_netlist $group_spef $liberty_files $sequential_files] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# CLOCK GATES
# The timer models the kit's ICG in two ways that stop its clock where the
# silicon passes it. CLK to GCLK has a default arc and a conditional fall
# arc, and with the condition true (scan_en at 1, or an enable held at 1)
# the timer drops the default arc, so no rising edge reaches GCLK. And it
# takes GCLK as constant whenever the pin marked as the gate's enable is
# held at 0, even with the test pin at 1, as the lanes' skid gates are in
# shift mode. A run-time copy of each sequential library leaves out the
# conditions on GCLK and the pin marks of the ICGs, so every gate passes its
# clock. A gate whose enable and test pin are both held at 0 then passes it
# too, which times a few registers more than the silicon clocks.
file mkdir $run_dir/liberty
foreach file $sequential_files {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set dropped 0
  set gate 0
  set output 0
  foreach line $lines {
    if {[regexp {^  cell \((\S+)\)} $line -> cell]} {
      set gate [string match ICG* $cell]
      set output 0
    } elseif {[regexp {^    pin \((\S+)\)} $line -> pin]} {
      set output [expr {$pin eq "GCLK"}]
    }
    if {$gate && ([regexp {^\s*clock_gate_\w+_pin : true;} $line] ||
                  ($output && [regexp {^\s*(when|sdf_cond) :} $line]))} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    stop "no clock gate condition found in $file"
  }
  set copy $run_dir/liberty/[file tail $file]
  set channel [open $copy w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  lappend liberty_files $copy
}

# LIBERTY
suppress_msg 1212
foreach file $liberty_files {
  logged [list read_liberty $file]
}

# NETLISTS
# The kit's fill and tap cells have no Liberty view and link as empty black
# boxes. Any other missing cell means a missing or stale input.
logged [list read_verilog $group_netlist]
logged [list read_verilog $top_netlist]
set log [logged {link_design nabarlek_seq}]
foreach {line cell} [regexp -all -inline -line {module (\S+) not found} $log] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    stop "no view of $cell"
  }
}
set groups {}
foreach instance [get_cells -quiet -filter "ref_name == channel_group" *] {
  if {![get_property $instance is_hierarchical]} {
    stop "[get_full_name $instance] is not linked to the partition's netlist"
  }
  lappend groups [get_full_name $instance]
}
if {[llength $groups] != 4} {
  stop "[llength $groups] instances of channel_group, not 4"
}

# CONSTRAINTS
# The hand-off SDC holds every budget as a number against a reference pin,
# so it needs no timing before the parasitics are read.
set ::clock_tree_built 1
set log [logged [list read_sdc $::env(MODE_SDC)]]
set pattern {^Warning.*(not found|no valid objects|matches nothing|no objects).*$}
set unmatched [regexp -all -line $pattern $log]
if {$unmatched > 0} {
  regexp -line $pattern $log first
  stop "$unmatched constraint(s) in $::env(MODE_SDC) name objects that do not exist ($first)"
}
set_propagated_clock [all_clocks]

# GATED SCAN REGISTERS WHILE SHIFTING
# The run-time libraries above let a clock gate whose enable is held at 0
# pass its clock while its test pin is at 1, as the silicon does, where
# sign-off's stock model stops it and leaves the registers behind it
# untimed (in shift, the lane skid registers behind u_skid_gate, whose
# enable port_block holds at 0 under test_mode). Their SI pins are timed and
# judged here as every other register's are. Their D pins are timed and
# listed but not judged (see ENDPOINTS): the kit states the D pin's setup
# and hold only while SE is 0 (when "!SE"), and the timer does not apply
# that condition. On the registers that sign-off clocks, D is read while
# shifting and judged, as sign-off reads it. Both pins of these registers
# are reported on their own in gated.txt. The registers are found through
# any clock buffers and inverters below the gate.
proc clocked_registers {driver} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock]} {
      lappend found $cell
      continue
    }
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      lappend found {*}[clocked_registers [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  return $found
}
set gated_registers {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set test [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] ne "0" || [sta::pin_sim_logic_value $test] ne "1"} {
    continue
  }
  lappend gated_registers {*}[clocked_registers [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
}
puts "[llength $gated_registers] registers behind a clock gate whose enable is held at 0 and test pin at 1"

# The partition's SRAMs take the same 10% as in the partition's own SDC.
# The top's SDC can't name them, because its own flow reads the partition
# as a macro.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PARASITICS
# They come after the SDC, whose port loads are timed wrongly otherwise,
# and are read once: a second read of a partition's SPEF adds its wires to
# the nets again. The top's SPEF goes first. Each partition SPEF adds its
# part of a boundary net to the top's network for that net, and a top SPEF
# read afterwards would replace the joined network with the top's part
# alone. A warning here is a name that the SPEF and the netlist do not share.
set log [logged [list read_spef $top_spef]]
foreach group $groups {
  append log [logged [list read_spef -path $group $group_spef]]
}
if {[regexp -line {^Warning.*$} $log warning]} {
  stop "parasitics do not match the netlist: $warning"
}

# ANNOTATION
# A driver with no load (a spare tie cell or an unread input) has no wire
# to extract. Every other driver must have its parasitics.
set log [logged {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found \d+ unannotated drivers} $log] ||
    ![regexp -line {^Found \d+ partially unannotated drivers} $log]} {
  stop "report_parasitic_annotation gave no counts"
}
set missing {}
set unloaded 0
set section ""
foreach line [split $log \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] || $line eq ""} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section ne "unannotated"} {
      continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] != 1} {
      set pin [get_ports -quiet $driver]
    }
    if {[llength $pin] != 1} {
      stop "unannotated driver $driver not found in the design"
    }
    if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] <= 1} {
      incr unloaded
    } else {
      lappend missing $driver
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    lappend missing "$driver -> $load"
  } else {
    stop "unexpected line in the annotation report: $line"
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] loaded nets or loads without parasitics (first: [join [lrange $missing 0 4] ", "])"
}

# SLACK
# The run's figures are the worst and total negative slack of the judged
# endpoints below; worst_slack would take in the gated registers' D pins too.
foreach delay {max min} {
  if {[llength [find_timing_paths -path_delay $delay]] == 0} {
    stop "no $delay path is timed"
  }
}

# PATHS
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $run_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pin} -digits 1 > $run_dir/hold_paths.rpt

# ENDPOINTS
# Every endpoint that misses, and the worst of each check, by level: the
# top's own endpoints (its registers, ports and macro pins), which the top's
# sign-off also times, and those inside the partitions, which it reads only
# through the partition's abstract.
#
# The D pins of the registers behind a gate held off while shifting are
# timed and listed, but not judged: the kit states a scan flop's D setup
# and hold only while SE is 0 (when "!SE"), and SE is held at 1 on them.
# Sign-off clocks none of these registers, so it has no figure of its own
# to set beside them (signoff/pending, shift_gated_registers). Their worst
# D figures stand in gated.txt and the summary.
set unjudged {}
foreach register $gated_registers {
  foreach pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == D"] {
    dict set unjudged [get_full_name $pin] 1
  }
}
set endpoints [open $run_dir/endpoints.txt w]
set checks [open $run_dir/checks.txt w]
set timed {}
set judged_worst {max 1e30 min 1e30}
set judged_tns {max 0.0 min 0.0}
foreach delay {max min} {
  set worst {}
  set count {}
  set total {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $end slack]
    set pin [get_full_name [$end pin]]
    if {![[$end pin] is_top_level_port]} {
      dict set timed [get_full_name [[$end pin] instance]] 1
    }
    if {[dict exists $unjudged $pin]} {
      if {$slack < 0.0} {
        puts $endpoints [format "%-6s %-9s %9.1f  %s -> %s (not judged: D while SE is held at 1, behind a gate held off)" \
          $delay gated_D $slack [get_full_name [get_property $end startpoint]] $pin]
      }
      continue
    }
    if {$slack < [dict get $judged_worst $delay]} {
      dict set judged_worst $delay $slack
    }
    if {$slack < 0.0} {
      dict set judged_tns $delay [expr {[dict get $judged_tns $delay] + $slack}]
    }
    set level [expr {[lindex [split $pin /] 0] in $groups ? "partition" : "top"}]
    set key "[string map {{ } _} [$end check_role]] $level"
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $end startpoint]] $pin]
    }
    if {$slack < 0.0} {
      dict incr count $key
      dict set total $key [expr {[dict exists $total $key] ? [dict get $total $key] + $slack : $slack}]
      puts $endpoints [format "%-6s %-9s %9.1f  %s -> %s" $delay $key $slack [get_full_name [get_property $end startpoint]] $pin]
    }
  }
  dict for {key path} $worst {
    lassign $path slack start end
    set misses [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]
    set sum [expr {[dict exists $total $key] ? [dict get $total $key] : 0.0}]
    puts $checks [format "%s %s worst %.1f misses %d tns %.1f path %s -> %s" \
      [lindex $key 0] [lindex $key 1] $slack $misses $sum $start $end]
  }
}
close $endpoints
close $checks
set setup [dict get $judged_worst max]
set setup_tns [dict get $judged_tns max]
set hold [dict get $judged_worst min]
set hold_tns [dict get $judged_tns min]

# GATED REGISTERS' ENDPOINTS
# Each data pin (D, SI) of the registers found behind a gate held off while
# shifting, with its worst setup and hold. A pin that is not held constant
# and ends no timed path fails the run.
set gated [open $run_dir/gated.txt w]
set gated_untimed {}
set gated_worst {}
foreach register $gated_registers {
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name ni {D SI}} {
      continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      dict incr gated_worst "$name held"
      continue
    }
    foreach delay {max min} {
      set path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $path] == 0} {
        lappend gated_untimed "[get_full_name $pin] ($delay)"
        continue
      }
      set slack [get_property $path slack]
      set key "$name $delay"
      dict incr gated_worst "$name $delay count"
      if {![dict exists $gated_worst $key] || $slack < [lindex [dict get $gated_worst $key] 0]} {
        dict set gated_worst $key [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $pin]]
      }
    }
  }
}
puts $gated "registers [llength $gated_registers]"
foreach name {D SI} {
  foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[dict exists $gated_worst "$name $delay"]} {
      lassign [dict get $gated_worst "$name $delay"] slack start end
      puts $gated [format "%-2s %-5s pins %d worst %.1f path %s -> %s%s" $name $check \
        [dict get $gated_worst "$name $delay count"] $slack $start $end \
        [expr {$name eq "D" ? " (not judged)" : ""}]]
    } else {
      puts $gated [format "%-2s %-5s pins 0" $name $check]
    }
  }
  if {[dict exists $gated_worst "$name held"]} {
    puts $gated [format "%-2s held  pins %d" $name [dict get $gated_worst "$name held"]]
  }
}
close $gated
if {[llength $gated_untimed] > 0} {
  stop "[llength $gated_untimed] data pins of gated registers end no timed path (first: [join [lrange $gated_untimed 0 4] ", "])"
}

# UNTIMED REGISTERS
# Every register must end at least one timed path, for setup, hold,
# recovery or removal, unless each of its inputs but the clock is held
# constant (tx_valid_reg in shift mode). One that ends none gets no clock
# edge, as the gated registers did in shift mode before the clock gates
# passed their clock, and would pass unseen.
set untimed {}
set held 0
foreach register [all_registers -edge_triggered] {
  if {[dict exists $timed [get_full_name $register]]} {
    continue
  }
  set free 0
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK" && [sta::pin_sim_logic_value $pin] ni {0 1}} {
      set free 1
    }
  }
  if {$free} {
    lappend untimed [get_full_name $register]
  } else {
    incr held
  }
}
puts "$held registers with every input held constant end no timed path"
if {[llength $untimed] > 0} {
  stop "[llength $untimed] registers end no timed path (first: [join [lrange $untimed 0 4] ", "])"
}

# RESULT
set result [open $run_dir/result.txt w]
puts $result [format "%-5s %-2s setup %9.1f tns %11.1f hold %9.1f tns %11.1f unloaded %d" \
  $mode $corner $setup $setup_tns $hold $hold_tns $unloaded]
close $result

foreach name {MODE CORNER MODE_SDC RUN_DIR TOP_NETLIST TOP_SPEF GROUP_NETLIST GROUP_SPEF} {
  if {![info exists ::env($name)]} {
    puts "usage: MODE=func|shift CORNER=ss|ff MODE_SDC=FILE RUN_DIR=DIR TOP_NETLIST=FILE TOP_SPEF=FILE GROUP_NETLIST=FILE GROUP_SPEF=FILE \[DEVELOPMENT=1\] sta -no_init -exit scripts/flat_timing.tcl"
    exit 2
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set run_dir $::env(RUN_DIR)
set development [expr {[info exists ::env(DEVELOPMENT)] && $::env(DEVELOPMENT) == 1}]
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
# A development run, for a top that is not routed yet, may leave out the
# top's SPEF or give an estimate, and then tolerates top nets without
# parasitics. Its figures are no sign-off result.
set top_spef $::env(TOP_SPEF)
if {$development && ![file exists $top_spef]} {
  set top_spef ""
}
set inputs [list $::env(MODE_SDC) $::env(TOP_NETLIST) $::env(GROUP_NETLIST) $::env(GROUP_SPEF)]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir $platform/lib/NLDM
set tag [string toupper $corner]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAMs have a typical view only, which stands in at every corner.
lappend liberty_files \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_64x256.lib \
  views/serdes_phy/serdes_phy_${corner}.lib
foreach file [concat $inputs $liberty_files] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# LIBERTY
suppress_msg 1212
foreach file $liberty_files {
  logged [list read_liberty $file]
}

# NETLISTS
# The kit's fill and tap cells have no Liberty view and link as empty black
# boxes. Any other missing cell means a missing or stale input.
logged [list read_verilog $::env(GROUP_NETLIST)]
logged [list read_verilog $::env(TOP_NETLIST)]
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

# PARASITICS
# The top's SPEF goes first. Each partition SPEF adds its part of a boundary
# net to the top's network for that net, and a top SPEF read afterwards
# would replace the joined network with the top's part alone. A warning
# here is a name that the SPEF and the netlist do not share.
proc read_parasitics {} {
  set log ""
  if {$::top_spef ne ""} {
    append log [logged [list read_spef $::top_spef]]
  }
  foreach group $::groups {
    append log [logged [list read_spef -path $group $::env(GROUP_SPEF)]]
  }
  if {[regexp -line {^Warning.*$} $log warning]} {
    stop "parasitics do not match the netlist: $warning"
  }
}
read_parasitics

# CONSTRAINTS
# With the tree marked as built, the SDC propagates the clocks before it
# measures the mean arrival that its port budgets count from.
set ::clock_tree_built 1
set log [logged [list read_sdc $::env(MODE_SDC)]]
set pattern {^Warning.*(not found|no valid objects|matches nothing|no objects).*$}
set unmatched [regexp -all -line $pattern $log]
if {$unmatched > 0} {
  regexp -line $pattern $log first
  stop "$unmatched constraint(s) in $::env(MODE_SDC) name objects that do not exist ($first)"
}
set_propagated_clock [all_clocks]

# The partition's SRAMs take the same 10% as in the partition's own SDC.
# The top's SDC can't name them, because its own flow reads the partition
# as a macro.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# The parasitics are read again, because the port loads that the SDC set
# after them are timed wrongly until then.
read_parasitics

# ANNOTATION
# A driver with no load (a spare tie cell or an unread input) has no wire
# to extract. A development run excuses every net that reaches the top.
proc group_of {name} {
  set first [lindex [split $name /] 0]
  return [expr {$first in $::groups ? $first : ""}]
}

set log [logged {report_parasitic_annotation -report_unannotated}]
if {![regexp -line {^Found \d+ unannotated drivers} $log] ||
    ![regexp -line {^Found \d+ partially unannotated drivers} $log]} {
  stop "report_parasitic_annotation gave no counts"
}
set missing {}
set unloaded 0
set excused {}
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
    } elseif {$development && [group_of $driver] eq ""} {
      dict set excused $driver 1
    } else {
      lappend missing $driver
    }
  } elseif {[regexp {^  (\S+)$} $line -> load]} {
    if {$development && ([group_of $driver] eq "" || [group_of $driver] ne [group_of $load])} {
      dict set excused $driver 1
    } else {
      lappend missing "$driver -> $load"
    }
  } else {
    stop "unexpected line in the annotation report: $line"
  }
}
if {[llength $missing] > 0} {
  stop "[llength $missing] loaded nets or loads without parasitics (first: [join [lrange $missing 0 4] ", "])"
}

# SLACK
set setup [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold [worst_slack -min]
set hold_tns [total_negative_slack -min]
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

set worst [open $run_dir/worst_paths.txt w]
foreach {check delay} {setup max hold min} {
  set paths {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
    lappend paths [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $worst "$check (slack ps, start, end)"
  foreach path [lrange [lsort -real -index 0 $paths] 0 19] {
    puts $worst [format "%9.1f  %s -> %s" {*}$path]
  }
  puts $worst ""
}
close $worst

# RESULT
set result [open $run_dir/result.txt w]
puts $result [format "%-5s %-2s setup %9.1f tns %11.1f hold %9.1f tns %11.1f unloaded %d excused %d" \
  $mode $corner $setup $setup_tns $hold $hold_tns $unloaded [dict size $excused]]
close $result

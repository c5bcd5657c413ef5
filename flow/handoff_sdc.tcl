source flow/common.tcl

# HAND-OFF SDC FOR ONE MODE AND ONE CORNER
# The port budgets count from a reference register near the mean clock
# arrival, and that register and its arrival differ by corner. Each session
# therefore loads only its own corner's views and extraction, as sign-off
# times one corner a run, and writes the SDC that integration reads for
# that mode at that corner.
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(OUT)
if {$mode ni {func shift}} {
  error "unknown mode $mode"
}
if {$corner ni {ss tt ff}} {
  error "unknown corner $corner"
}
set ::env(SDC) constraints/$top[expr {$mode eq "shift" ? "_shift" : ""}].sdc
if {[info exists ::env(MODE_SDC)]} {
  set ::env(SDC) $::env(MODE_SDC)
}

# VIEWS
# The cell libraries name the corner as _SS_, the PHY's and the partition's
# views as _ss.lib; the SRAMs have a typical view only, which stands in at
# every corner.
#
# The cell libraries give an ICG's clock edge at GCLK only
# 'when (ENA) + (!ENA * SE)'. With scan_en held at 1, as the shift SDC holds
# it, OpenSTA then passes no edge through the gate, and the shift SDC's mean
# clock arrival leaves every gated register out (at SS, 909.1 ps over 2,682
# registers against 929.1 ps over 15,889; run record 14, "Flat timing beside
# the top"). In shift this session reads run-time copies of the sequential
# libraries without that condition, as the hold mend stage does
# (flow/mend_shift.tcl), so that gated registers are clocked while shifting.
set tag [string toupper $corner]
set copies [file rootname $out]_liberty
file delete -force $copies
set read_files {}
foreach file $liberty_files {
  set file [string map [list _SS_ _${tag}_ _ss.lib _${corner}.lib] $file]
  if {![file readable $file]} {
    error "no view $file for corner $corner"
  }
  if {$mode eq "shift" && [string match *_SEQ_* [file tail $file]]} {
    set channel [open "|gzip -dcf $file"]
    set text [read $channel]
    close $channel
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
      error "$file: no ICG clock condition found to take out"
    }
    file mkdir $copies
    set file $copies/[file tail $file]
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    puts "$file: $count ICG clock conditions taken out"
  }
  lappend read_files $file
}
read_db $build/6_final.odb
source $platform/liberty_suppressions.tcl
foreach file $read_files {
  read_liberty $file
}
source $platform/setRC.tcl

# The SDC measures the mean clock arrival that the port budgets count from,
# so the parasitics go in first. The kit's extraction rules hold one corner,
# so every corner reads the same extraction.
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
file delete -force $copies

write_sdc -no_timestamp -digits 3 $out.new
set channel [open $out.new]
set text [read $channel]
close $channel
file delete $out.new
set channel [open $out w]
puts $channel "# Written by flow/handoff_sdc.tcl from $::env(SDC) on the final layout of $top,"
puts $channel "# mode $mode, corner [string toupper $corner]: every measured arrival and derived budget is this"
puts $channel "# corner's, with only this corner's views and extraction loaded[expr {$mode eq "shift" ? ", and the clock\n# gates' edge condition taken out of the sequential libraries" : ""}]."
puts -nonewline $channel $text
close $channel

# REFERENCE REGISTERS
# The pin that each clock's port budgets count from, for the record.
set references {}
foreach line [split $text \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
dict for {clock pins} $references {
  puts [format "reference %s %s %s: %s" $mode $corner $clock [join [dict keys $pins] {, }]]
}

# PARTITION BUDGETS
# Every port but the clock has 40% of the period outside the partition at
# most and nothing at least, both against the mean clock arrival of this
# corner.
if {$level ne "channel_group"} {
  exit
}
set clock [lindex [all_clocks] 0]
set period [get_property $clock period]
set budget [expr {0.40 * $period}]
set delays {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay (-?[0-9.]+) .*-(max|min) .*\[get_ports \{(.+)\}\]$} $line -> direction value side port]} {
    dict lappend delays "$direction $port" $side $value
  }
}
set ports [concat [all_inputs -no_clocks] [all_outputs]]
set wrong {}
foreach port $ports {
  set name [get_full_name $port]
  set direction [expr {[sta::port_direction $port] eq "input" ? "input" : "output"}]
  set found [expr {[dict exists $delays "$direction $name"] ? [dict get $delays "$direction $name"] : {}}]
  set expected [list max [format %.3f $budget] min 0.000]
  set given {}
  foreach {side value} $found {
    lappend given $side [format %.3f $value]
  }
  if {[lsort -stride 2 $given] ne [lsort -stride 2 $expected]} {
    lappend wrong "$name ($given)"
  }
}
puts [format "budget %s %s: %d ports at %.3f ps max and 0 min outside the partition, period %.1f ps" \
  $mode $corner [expr {[llength $ports] - [llength $wrong]}] $budget $period]
if {[llength $wrong] > 0} {
  puts "budget $mode $corner: [llength $wrong] ports differ: [join [lrange $wrong 0 4] {, }]"
  error "[llength $wrong] port budgets differ from 40% of the period"
}

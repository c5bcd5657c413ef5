if {![info exists ::env(ODB)]} {
  puts stderr "usage: ODB=layout.odb \[OUT=report.txt\] openroad -no_init -exit scripts/hold_cells_by_level.tcl"
  exit 2
}

proc stop {message} {
  puts "FAIL hold_cells_by_level: $message"
  exit 1
}

# READ
set ::env(LEVEL) nabarlek_seq
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/nabarlek_seq
}
source flow/common.tcl
if {[catch {read_timing_views; read_db $::env(ODB)} message]} {
  stop "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  stop "$::env(ODB) holds no design"
}
utl::redirectStringBegin
set read_failed [catch {read_sdc constraints/nabarlek_seq.sdc} message]
set log [utl::redirectStringEnd]
if {$read_failed} {
  puts $log
  stop "reading constraints/nabarlek_seq.sdc: $message"
}
unset_case_analysis [get_ports scan_en]

# CLOCK LEVEL OF A REGISTER
# The clock path is followed up from the register's clock pin to the first
# named tap of the top's tree. A clock gate on the way makes the register
# gated.
proc clock_level {inst} {
  set pin ""
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin != "NULL"} {
      break
    }
  }
  if {$pin == "NULL" || [$pin getNet] == "NULL"} {
    return "unclocked"
  }
  set gated 0
  set net [$pin getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return "port"
    }
    set source [$driver getInst]
    set name [$source getName]
    set master [[$source getMaster] getName]
    if {[regexp {^clkbuf_(late|main|return|egress)_[0-9]+$} $name -> level]} {
      return [expr {$gated ? "$level gated" : $level}]
    }
    if {$name in {clkbuf_phy_branch clkbuf_phy_ready}} {
      return [string map {clkbuf_ ""} $name]
    }
    if {[string match *fabric_clock_mux* $name]} {
      return [expr {$gated ? "fabric gated" : "fabric"}]
    }
    if {[string match ICG* $master]} {
      set gated 1
      set input [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$source findITerm A]
    } else {
      return "root"
    }
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return "root"
    }
    set net [$input getNet]
  }
  return "root"
}

proc point_class {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [$master getName]
  }
  return [clock_level $inst]
}

# HOLD CELLS BY ENDPOINT
# Each hold cell is followed through buffers and other hold cells to the
# pins that it delays.
proc delay_cell {inst} {
  return [regexp {^(HB|BUF)} [[$inst getMaster] getName]]
}

set endpoints [dict create]
set hold_cells 0
# Hold repair names its cells hold*, and the mend stage after the ECO
# mend_hold_*.
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]] && ![string match mend_hold_* [$inst getName]]} {
    continue
  }
  incr hold_cells
  set frontier [list [[$inst findITerm Y] getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      dict lappend endpoints "port [$bterm getName]" [$inst getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[delay_cell $load] && [[$load findITerm Y] getNet] != "NULL"} {
        lappend frontier [[$load findITerm Y] getNet]
      } else {
        dict lappend endpoints "[$load getName]/[[$iterm getMTerm] getName]" [$inst getName]
      }
    }
  }
}
if {$hold_cells == 0} {
  stop "no hold cell (hold* or mend_hold_*) in $::env(ODB)"
}

# GROUPS
# The shortest hold path into each endpoint names its launch point. A hold
# cell ahead of a fanout counts once for each endpoint behind it.
set groups [dict create]
foreach {endpoint cells} $endpoints {
  set cells [lsort -unique $cells]
  if {[string match "port *" $endpoint]} {
    set capture "port"
    set kind output
    set paths [find_timing_paths -path_delay min -to [get_ports [lindex $endpoint 1]]]
  } else {
    set pin [get_pins $endpoint]
    set kind [expr {[string match */SI $endpoint] ? "scan" : "data"}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [clock_level $inst] != "unclocked"} {
      set paths [find_timing_paths -path_delay min -to $pin]
    } else {
      # logic between the hold cells and the register
      set paths [find_timing_paths -path_delay min -through $pin]
    }
  }
  set launch "none"
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set launch [point_class [get_property $path startpoint]]
    if {![string match "port *" $endpoint]} {
      set capture [point_class [get_property $path endpoint]]
    }
  } elseif {![string match "port *" $endpoint]} {
    set capture "untimed"
  }
  set key [list $launch $capture $kind]
  dict update groups $key group {
    if {![info exists group]} {
      set group {0 0}
    }
    lassign $group count total
    set group [list [incr count] [expr {$total + [llength $cells]}]]
  }
}

# REPORT
set lines {}
lappend lines [format "%-22s %-22s %-6s %9s %10s" launch capture pins endpoints "hold cells"]
set rows {}
dict for {key group} $groups {
  lappend rows [concat $key $group]
}
foreach row [lsort -index 4 -integer -decreasing $rows] {
  lassign $row launch capture kind count total
  lappend lines [format "%-22s %-22s %-6s %9d %10d" $launch $capture $kind $count $total]
}
set cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr cells
  }
}
lappend lines "hold cells: $hold_cells of $cells cells, fill and taps aside"
set text [join $lines "\n"]
puts $text
if {[info exists ::env(OUT)]} {
  set channel [open $::env(OUT) w]
  puts $channel $text
  close $channel
}

if {![info exists ::env(LEVEL)] || ![info exists ::env(ODB)]} {
  puts stderr "usage: LEVEL=channel_group|nabarlek_seq ODB=placed.odb [FLOW_SETTINGS=flow/config/LEVEL.tcl] openroad -no_init -exit scripts/check_floorplan.tcl"
  exit 2
}
set level $::env(LEVEL)
set failures 0

proc fail {what message} {
  puts "FAIL $what: $message"
  incr ::failures
}

proc pass {what message} {
  puts "PASS $what: $message"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
set targets [dict create \
  channel_group {top_layer M6 chains 8 max_utilization 52.0} \
  nabarlek_seq {top_layer M7 chains 9 max_utilization 100.0}]
if {![dict exists $targets $level]} {
  puts stderr "FAIL floorplan: no targets for level $level"
  exit 1
}
set target [dict get $targets $level]

# READ
if {[catch {read_db $::env(ODB)} message]} {
  puts stderr "FAIL floorplan: cannot read $::env(ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  puts stderr "FAIL floorplan: $::env(ODB) holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts stderr "FAIL floorplan: $::env(ODB) holds no standard cells"
  exit 1
}

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it. Fill and
# decap are left out.
set unplaced 0
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "FIGURE utilization_pct %.2f" $utilization]
set limit [dict get $target max_utilization]
if {$unplaced > 0} {
  fail placed "$unplaced instances are not placed"
} elseif {$utilization > $limit} {
  fail utilization [format "%.2f%% of the core, limit %.1f%%" $utilization $limit]
} else {
  pass utilization [format "%.2f%% of %.0f um2" $utilization $core_area]
}

# KEEP-OUTS
# No cell may overlap a macro, and at the top none may stand in the PHY's
# 5 um halo.
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set zones {}
foreach macro $macros {
  lassign [corners [$macro getBBox]] left bottom right top
  if {[[$macro getMaster] getName] == "serdes_phy"} {
    set halo [expr {round(5.0 * $dbu)}]
    lassign [list [expr {$left - $halo}] [expr {$bottom - $halo}] \
      [expr {$right + $halo}] [expr {$top + $halo}]] left bottom right top
  }
  lappend zones [list [$macro getName] $left $bottom $right $top]
}
set intruders {}
foreach inst $cells {
  lassign [corners [$inst getBBox]] left bottom right top
  foreach zone $zones {
    lassign $zone name zone_left zone_bottom zone_right zone_top
    if {$left < $zone_right && $zone_left < $right && $bottom < $zone_top && $zone_bottom < $top} {
      lappend intruders "[$inst getName] in $name"
    }
  }
}
if {[llength $intruders] > 0} {
  fail keepout "[llength $intruders] cells overlap a macro or the PHY halo, first [lindex $intruders 0]"
} else {
  pass keepout "no cell over [llength $macros] macros or the PHY halo"
}

# PIN SIDES
# The partition's pins are all on its north edge, which faces the spine in
# R0. At the top, each partition's pins face the spine, phy_refclk enters
# on the east edge and every other port on the west.
proc side_of {box outline} {
  set sides {}
  if {[$box yMax] >= [$outline yMax]} { lappend sides north }
  if {[$box yMin] <= [$outline yMin]} { lappend sides south }
  if {[$box xMax] >= [$outline xMax]} { lappend sides east }
  if {[$box xMin] <= [$outline xMin]} { lappend sides west }
  return $sides
}

proc signal {object} {
  return [expr {[$object getSigType] ni {POWER GROUND}}]
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {![signal $bterm]} {
    continue
  }
  set name [$bterm getName]
  if {$level == "channel_group"} {
    set wanted north
  } elseif {$name == "phy_refclk"} {
    set wanted east
  } else {
    set wanted west
  }
  set sides {}
  foreach pin [$bterm getBPins] {
    lappend sides {*}[side_of [$pin getBBox] $die]
  }
  if {$wanted ni $sides} {
    lappend misplaced "$name ([expr {[llength $sides] ? [join $sides /] : "inside"}], not $wanted)"
  }
}

set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set partitions {}
foreach macro $macros {
  if {[[$macro getMaster] getName] != "channel_group"} {
    continue
  }
  lappend partitions $macro
  set box [$macro getBBox]
  set wanted [expr {([$box yMin] + [$box yMax]) / 2 < $die_middle ? "north" : "south"}]
  foreach iterm [$macro getITerms] {
    if {![signal $iterm] || [[$iterm getMTerm] getMPins] == ""} {
      continue
    }
    if {$wanted ni [side_of [$iterm getBBox] $box]} {
      lappend misplaced "[$macro getName]/[[$iterm getMTerm] getName] (not on its $wanted edge)"
    }
  }
}
if {[llength $misplaced] > 0} {
  fail pins "[llength $misplaced] pins on the wrong edge, first [lindex $misplaced 0]"
} else {
  pass pins "every signal pin on its edge"
}

# MACRO ORIENTATION
# The queue SRAMs stand on the south edge, and run from the west in MY and
# R0 pairs whose pin edges face one channel, with at most one left over. At
# the top, southern partitions are R0, northern ones MX, and the PHY is R0.
set turned {}
if {$level == "channel_group"} {
  set srams {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] == "fakeram_256x128"} {
      lappend srams [list $macro [[$macro getBBox] xMin]]
    }
  }
  set single 0
  set previous ""
  foreach item [lsort -integer -index 1 $srams] {
    set macro [lindex $item 0]
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} {
      lappend turned "[$macro getName] is $orientation"
    }
    if {abs([um [[$macro getBBox] yMin]] - [um [$core yMin]]) > 1.0} {
      lappend turned "[$macro getName] is off the south edge"
    }
    if {$previous == "MY" && $orientation == "R0"} {
      incr single -1
      set previous ""
    } else {
      incr single
      set previous $orientation
    }
  }
  if {[llength $srams] != 5} {
    lappend turned "[llength $srams] queue SRAMs, not 5"
  }
  if {$single > 1} {
    lappend turned "$single SRAMs have no facing partner"
  }
} else {
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set orientation [$macro getOrient]
    if {$master == "channel_group"} {
      set wanted [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2 < $die_middle ? "R0" : "MX"}]
    } elseif {$master == "serdes_phy"} {
      set wanted R0
    } else {
      continue
    }
    if {$orientation != $wanted} {
      lappend turned "[$macro getName] is $orientation, not $wanted"
    }
  }
  if {[llength $partitions] != 4} {
    lappend turned "[llength $partitions] partitions, not 4"
  }
}
if {[llength $turned] > 0} {
  fail orientation "[join $turned {; }]"
} else {
  pass orientation "[llength $macros] macros as planned"
}

# CHANNELS
# On each side of the spine, the gap between the western and the eastern
# partition is at most 12 um.
if {$level == "nabarlek_seq"} {
  set widest 0.0
  foreach side {south north} {
    set row {}
    foreach macro $partitions {
      set box [$macro getBBox]
      set south [expr {([$box yMin] + [$box yMax]) / 2 < $die_middle}]
      if {($side == "south") == $south} {
        lappend row [list [um [$box xMin]] [um [$box xMax]]]
      }
    }
    set row [lsort -real -index 0 $row]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 1]}]
      set widest [expr {max($widest, $gap)}]
    }
  }
  puts [format "FIGURE channel_um %.2f" $widest]
  if {$widest > 12.0} {
    fail channels [format "%.2f um between partitions of a pair, limit 12 um" $widest]
  } else {
    pass channels [format "widest gap %.2f um" $widest]
  }
}

# SCAN CHAINS
# Each scan_in reaches a scan flop's SI, and each scan_out is driven by a
# scan flop's QN, through buffers, inverters and the chain's tail latch at
# most. At the top a chain
# may start or end at a partition's own scan pins. The top's main chains end
# at the PHY, and the wire back to the west scan_out pins carries up to 14
# buffers, so up to 24 are followed.
proc buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc reaches_flop {net depth} {
  if {$net == "NULL" || $depth > 24} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin == "SI"} {
      return 1
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return 1
    }
    if {[buffer $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [reaches_flop [$out getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc driven_by_flop {net depth} {
  if {$net == "NULL" || $depth > 24} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && $pin == "QN"} {
      return 1
    }
    if {[[$inst getMaster] isBlock] && [string match scan_out* $pin]} {
      return 1
    }
    # A main chain ends in a tail latch on the main level, which passes the
    # last flop's bit on: its D is followed, and its clock is not.
    if {[string match DHL* [[$inst getMaster] getName]] && $pin == "Q" &&
        [driven_by_flop [[$inst findITerm D] getNet] [expr {$depth + 1}]]} {
      return 1
    }
    if {[buffer $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [driven_by_flop [$in getNet] [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chains [dict get $target chains]
set broken {}
for {set index 0} {$index < $chains} {incr index} {
  foreach {port check} {scan_in reaches_flop scan_out driven_by_flop} {
    set bterm [$block findBTerm "$port\[$index\]"]
    if {$bterm == "NULL"} {
      lappend broken "$port\[$index\] is missing"
    } elseif {![$check [$bterm getNet] 0]} {
      lappend broken "$port\[$index\] meets no scan flop"
    }
  }
}
if {[$block findBTerm "scan_in\[$chains\]"] != "NULL"} {
  lappend broken "more than $chains chains"
}
if {[llength $broken] > 0} {
  fail scan "[join $broken {; }]"
} else {
  pass scan "$chains chains"
}

# ROUTING LAYERS
# The flow's own settings for this level bound the signal layers.
set settings flow/config/$level.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  set settings $::env(FLOW_SETTINGS)
}
set reader [interp create]
if {[catch {$reader eval [list source $settings]} message]} {
  fail layers "cannot read $settings: $message"
} elseif {[catch {$reader eval {list $min_routing_layer $max_routing_layer}} layers]} {
  fail layers "$settings sets no min_routing_layer and max_routing_layer"
} else {
  lassign $layers lowest highest
  set wanted [dict get $target top_layer]
  if {$highest != $wanted || $lowest ni {M1 M2}} {
    fail layers "signals route $lowest to $highest, planned up to $wanted"
  } else {
    pass layers "signals route $lowest to $highest"
  }
}
interp delete $reader

if {$failures > 0} {
  puts "FAIL floorplan: $failures checks failed on $::env(ODB)"
  exit 1
}
puts "PASS floorplan: $::env(ODB)"

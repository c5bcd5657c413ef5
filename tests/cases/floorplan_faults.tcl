if {![info exists ::env(FAULT)] || ![info exists ::env(GOOD)] || ![info exists ::env(BAD)]} {
  puts stderr "usage: FAULT=name GOOD=placed.odb BAD=out.odb openroad -no_init -exit tests/cases/floorplan_faults.tcl"
  exit 2
}
read_db $::env(GOOD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

proc first_cell {} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock] && [string match DFF* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no flop to move"
}

switch $::env(FAULT) {
  sram_turned {
    # The second SRAM from the west is turned R180, so its pins face away.
    set sram [lindex [macros_of fakeram_256x128] 1]
    $sram setPlacementStatus PLACED
    $sram setOrient R180
  }
  pin_west {
    # One lane pin moves to the west edge.
    set bterm [$block findBTerm {lane_data[0]}]
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $bterm]
    set layer [[$block getTech] findLayer M4]
    set y [expr {round(50.0 * $dbu)}]
    odb::dbBox_create $pin $layer 0 $y [expr {round(0.4 * $dbu)}] [expr {$y + round(0.024 * $dbu)}]
    $pin setPlacementStatus PLACED
  }
  cell_on_macro {
    # A flop is placed over the first SRAM or partition.
    set macro [lindex [concat [macros_of fakeram_256x128] [macros_of channel_group]] 0]
    set box [$macro getBBox]
    [first_cell] setLocation [expr {[$box xMin] + round(4.0 * $dbu)}] [expr {[$box yMin] + round(4.0 * $dbu)}]
  }
  chain_cut {
    # Chain 3 loses its first flop: scan_in[3] drives nothing.
    set net [[$block findBTerm {scan_in[3]}] getNet]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
  crowded {
    # Extra flops, stacked in one place, push utilization past the limit.
    set master [[ord::get_db] findMaster DFFHQNx3_ASAP7_75t_L]
    set core [$block getCoreArea]
    set extra [expr {int(0.2 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight]))}]
    for {set index 0} {$index < $extra} {incr index} {
      set inst [odb::dbInst_create $block $master extra_$index]
      $inst setLocation [expr {[$core xMax] - [$master getWidth]}] [expr {[$core yMax] - [$master getHeight]}]
      $inst setPlacementStatus PLACED
    }
  }
  partition_gap {
    # The easternmost partition moves 20 um east, opening its channel.
    set partition [lindex [macros_of channel_group] end]
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {$x + round(20.0 * $dbu)}] $y
  }
  partition_turned {
    # A northern partition is left in R0, so its pins face the die edge.
    foreach partition [macros_of channel_group] {
      if {[$partition getOrient] == "MX"} {
        $partition setPlacementStatus PLACED
        $partition setOrient R0
        break
      }
    }
  }
  phy_halo {
    # A flop stands 2 um west of the PHY, inside its halo.
    set phy [lindex [macros_of serdes_phy] 0]
    set box [$phy getBBox]
    [first_cell] setLocation [expr {[$box xMin] - round(2.0 * $dbu)}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  default {
    puts stderr "unknown fault $::env(FAULT)"
    exit 2
  }
}
write_db $::env(BAD)

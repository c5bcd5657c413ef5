# SCAN CONE
# The full top netlist shifts at about four edges a second in Icarus, so a
# flush would take most of an hour. The run keeps only the fan-in of the
# scan_out ports and of every scan flop's SI, SE and CLK pins. SDFH D and
# ICG ENA are cut, since neither reaches an output while SE is high. Where
# SE is low, the flop or clock gate reads the cut pin as Z and the chain
# shifts X, so a broken enable still fails.
# Hard macros are cut where the cone reaches them, because no chain may pass
# through one. A partition instance keeps only the inputs that its own cut
# netlist still uses (partition_pins).

proc cut_pin {master pin} {
    expr {([string match SDFH* $master] && $pin eq "D") || ([string match ICG* $master] && $pin eq "ENA")}
}

proc keep_scan_cone {partition_master partition_pins} {
    set block [ord::get_db_block]
    set kept [dict create]
    set seen [dict create]
    set macros {}
    set partitions 0
    set queue {}

    # ROOTS
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set kept [$inst getId] $inst
            lappend queue $inst
        }
    }

    # WALK BACK FROM THE ROOTS
    while {[llength $nets] > 0 || [llength $queue] > 0} {
        foreach inst $queue {
            set master [$inst getMaster]
            set name [$master getName]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                if {[cut_pin $name $pin]} continue
                if {[$master isBlock] && $pin ni $partition_pins} continue
                if {[$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
        set queue {}
        foreach net $nets {
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[dict exists $kept [$inst getId]]} continue
                set master [$inst getMaster]
                if {[$master isBlock] && [$master getName] ne $partition_master} {
                    if {[$inst getName] ni $macros} { lappend macros [$inst getName] }
                    continue
                }
                if {[$master getName] eq $partition_master} { incr partitions }
                dict set kept [$inst getId] $inst
                lappend queue $inst
            }
        }
        set nets {}
    }

    # CUT
    set removed 0
    foreach inst [$block getInsts] {
        if {![dict exists $kept [$inst getId]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    dict for {id inst} $kept {
        foreach iterm [$inst getITerms] {
            if {[cut_pin [[$inst getMaster] getName] [[$iterm getMTerm] getName]]} {
                $iterm disconnect
            }
        }
    }
    set line "scan cone: [dict size $kept] instances kept, $removed removed"
    if {$partition_master ne ""} {
        append line ", $partitions $partition_master instances in the cone"
    }
    append line ", macros cut: [expr {[llength $macros] ? [join $macros] : "none"}]"
    puts $line

    # INPUTS STILL IN USE
    set inputs {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0} {
            lappend inputs [$bterm getName]
        }
    }
    return $inputs
}

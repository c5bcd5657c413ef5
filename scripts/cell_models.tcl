# Four-state models of the kit cells, written under OUT_DIR for Icarus, with
# empty modules for the physical-only cells (taps, fill and decap).
# The kit ships them for RVT only. The LVT and SLVT cells have the same
# functions, so run-time copies are made under their names. Their specify
# blocks carry only timing, and Icarus rejects some of them, so the copies
# leave them out and wire the delayed inputs that they drove straight to the
# pins. The gates under each "// Timing" label only feed the specify
# conditions. They are dropped too, which halves the time of a scan flush.

proc model_text {source} {
    set channel [open $source r]
    set text [read $channel]
    close $channel
    regsub -all {specify.*?endspecify} $text {} text
    regsub -all {// Timing\n.*?endmodule} $text endmodule text
    set done {}
    foreach {line names} [regexp -all -inline -line {^\s*wire\s+(delayed_[^;]+);} $text] {
        if {[dict exists $done $line]} continue
        dict set done $line 1
        set assigns {}
        foreach name [split [string map {" " ""} $names] ,] {
            if {[string match *__bar $name]} continue
            append assigns "\tassign $name = [string range $name 8 end];\n"
        }
        set text [string map [list $line "$line\n$assigns"] $text]
    }
    return $text
}

proc write_cell_models {out_dir} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set models {}
    foreach source [list {*}[glob $platform/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v] $platform/verilog/stdcell/empty.v] {
        set text [model_text $source]
        foreach flavour {R L SL} {
            set target $out_dir/[file rootname [file tail $source]]_$flavour.v
            set channel [open $target w]
            puts $channel [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $text]
            close $channel
            lappend models $target
        }
    }
    set target $out_dir/fakeram_256x128.v
    set channel [open $target w]
    puts $channel [model_text $platform/verilog/fakeram_256x128.v]
    close $channel
    lappend models $target
    return $models
}

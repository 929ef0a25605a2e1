# ------------------------------------------------------------------
# parasitics.tcl: wire resistance and capacitance by corner
# ------------------------------------------------------------------

set rc_script $platform/setRC.tcl
set channel [open $rc_script]
set rc_lines [split [read $channel] \n]
close $channel

# ==================================================================
# Estimates
# ==================================================================

# The platform's values per length are nominal. Each one that has a
# capacitance is set again for every corner with that corner's factor,
# and via resistances hold for all corners.
proc set_wire_parasitics {capacitance_scale} {
    global rc_script rc_lines corner_names
    if {[lsort [dict keys $capacitance_scale]] ne [lsort $corner_names]} {
        error "capacitance factors name [dict keys $capacitance_scale], the corners are $corner_names"
    }
    foreach line $rc_lines {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[lindex $line 0] ni {set_layer_rc set_wire_rc}} {
            error "$rc_script: unexpected command in $line"
        }
        set position [lsearch -exact $line -capacitance]
        if {$position < 0} {
            {*}$line
            continue
        }
        incr position
        dict for {corner scale} $capacitance_scale {
            set capacitance [expr {[lindex $line $position] * $scale}]
            {*}[lreplace $line $position $position $capacitance] -corner $corner
        }
    }
}

set_wire_parasitics $wire_capacitance_scale

# ==================================================================
# Extraction
# ==================================================================

# Cut resistance of each via layer in the technology LEF
proc lef_cut_resistances {lef_file} {
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel
    set layer ""
    set cut 0
    set found [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            dict set found $layer $ohms
        } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
            set layer ""
        }
    }
    if {[dict size $found] == 0} {
        error "$lef_file: no cut layer with a resistance"
    }
    return $found
}

# The platform's via lines above store a tenth of the LEF's resistance in
# every cut layer, and the extraction takes the stored values. Its clock
# wires then read about 0.08 ns early at the fast corner, which put input
# hold and output setup about that much above sign-off (run r28's
# layout). The extraction runs on the LEF's values, as sign-off's does,
# and the estimates keep the platform's.
set cut_resistances [lef_cut_resistances $platform/lef/sg13g2_tech.lef]

proc set_cut_resistances {values} {
    set tech [ord::get_db_tech]
    set previous [dict create]
    dict for {name ohms} $values {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "cut layer $name is not in the technology"
        }
        dict set previous $name [$layer getResistance]
        $layer setResistance $ohms
    }
    return $previous
}

# The sign-off corners use extracted wires. The extraction is nominal,
# and each corner reads it with the corner's factor as its capacitance
# unit, which a SPEF reader applies to every value of the file.
proc read_corner_extraction {prefix} {
    global platform rc_rules_file wire_capacitance_scale cut_resistances
    set nominal_spef $prefix.nominal.spef
    set estimate_cuts [set_cut_resistances $cut_resistances]
    extract_parasitics -ext_model_file $platform/$rc_rules_file
    set_cut_resistances $estimate_cuts
    write_spef $nominal_spef

    foreach {corner scale} $wire_capacitance_scale {
        set corner_spef $prefix.$corner.spef
        set source [open $nominal_spef r]
        set target [open $corner_spef w]
        set unit_found 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                puts $target "*C_UNIT $scale PF"
                set unit_found 1
                break
            }
            puts $target $line
        }
        fcopy $source $target
        close $source
        close $target
        if {!$unit_found} {
            error "$nominal_spef: no line *C_UNIT 1 PF to scale"
        }
        read_spef -corner $corner $corner_spef
        file delete $corner_spef
    }
    file delete $nominal_spef
}

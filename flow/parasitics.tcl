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

# The sign-off corners use extracted wires. The extraction is nominal,
# and each corner reads it with the corner's factor as its capacitance
# unit, which a SPEF reader applies to every value of the file.
proc read_corner_extraction {prefix} {
    global platform rc_rules_file wire_capacitance_scale
    set nominal_spef $prefix.nominal.spef
    extract_parasitics -ext_model_file $platform/$rc_rules_file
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

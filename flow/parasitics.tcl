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

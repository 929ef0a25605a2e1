# ------------------------------------------------------------------
# pins.tcl: pin sides from the SRAM strips
# ------------------------------------------------------------------

# West and east pins stand between the strips, north pins east of the
# north strip, and south pins in the gap of the south strip.
proc place_edge_pins {} {
    global block dbu macro_halo_um west_pins east_pins north_pins south_pins
    global pin_layer_horizontal pin_layer_vertical

    set core [$block getCoreArea]
    set die  [$block getDieArea]
    set core_top    [$core yMax]
    set core_bottom [$core yMin]

    set band_bottom $core_bottom
    set band_top    $core_top
    set north_east  [$core xMin]
    set gap_west    [$core xMin]
    set gap_east    [$core xMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] == $core_top} {
            set band_top   [expr {min($band_top, [$box yMin])}]
            set north_east [expr {max($north_east, [$box xMax])}]
        } elseif {[$box yMin] == $core_bottom} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
            if {[$box xMin] == [$core xMin]} {
                set gap_west [$box xMax]
            } else {
                set gap_east [$box xMin]
            }
        }
    }

    set halo [expr {round($macro_halo_um * $dbu)}]
    set side_span  [format "%.3f-%.3f" [expr {($band_bottom + $halo) / double($dbu)}] \
                                       [expr {($band_top - $halo) / double($dbu)}]]
    set north_span [format "%.3f-%.3f" [expr {($north_east + $halo) / double($dbu)}] \
                                       [expr {[$die xMax] / double($dbu) - 2.0}]]
    set south_span [format "%.3f-%.3f" [expr {($gap_west + $halo) / double($dbu)}] \
                                       [expr {($gap_east - $halo) / double($dbu)}]]

    set_io_pin_constraint -pin_names [get_ports $west_pins]  -region left:$side_span
    set_io_pin_constraint -pin_names [get_ports $east_pins]  -region right:$side_span
    set_io_pin_constraint -pin_names [get_ports $north_pins] -region top:$north_span
    set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$south_span

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    place_footprint_pins
}

# Every signal pin then takes its shape from the released footprint, so
# a new netlist keeps release 1.0's pin positions
proc place_footprint_pins {} {
    global block dbu
    set footprint [file join [file dirname [file dirname [info script]]] flow footprint.txt]
    if {![file exists $footprint]} {
        set footprint [file join [pwd] flow footprint.txt]
    }
    set source [open $footprint]
    set placed 0
    foreach line [split [read $source] "\n"] {
        if {[llength $line] != 7 || [lindex $line 2] ne "RECT"} {
            continue
        }
        lassign $line name layer - x1 y1 x2 y2
        if {$name in {VDD VSS}} {
            continue
        }
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
        incr placed
    }
    close $source
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$placed != $signals} {
        error "footprint pins: $placed placed for $signals signal pins"
    }
}

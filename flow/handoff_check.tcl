# ------------------------------------------------------------------
# handoff_check.tcl: the macro's views read into a chip-level top
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set handoff  $::env(CHECK_HANDOFF)
set work     $::env(CHECK_WORK)
set macro    oneseg_sync

# The functional SDC of the speed grade under check, from the hand-off
set sdc      $handoff/$::env(CHECK_SDC)

# Worst slack from or to every port, by corner and side, in ns
proc write_port_slacks {path} {
    set channel [open $path w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk" || [get_property $port direction] ni {input output}} {
            continue
        }
        set direction [get_property $port direction]
        set constant [sta::pin_sim_logic_value [sta::get_port_pin $port]]
        foreach corner {slow fast} {
            foreach {side path_delay} {setup max hold min} {
                if {$direction eq "input"} {
                    set paths [find_timing_paths -from $port -corner $corner -path_delay $path_delay]
                } else {
                    set paths [find_timing_paths -to $port -corner $corner -path_delay $path_delay]
                }
                set slack none
                foreach path $paths {
                    set value [expr {[$path slack] * 1e9}]
                    if {$slack eq "none" || $value < $slack} {
                        set slack $value
                    }
                }
                if {$slack ne "none"} {
                    set slack [format %.6f $slack]
                }
                puts $channel [join [list port $name $direction $constant $corner $side $slack] \t]
            }
        }
    }
    close $channel
}

# ==================================================================
# Flat reference: the routed layout with sign-off's parasitics
# ==================================================================

# The constraints are those of the models, scan_en free, so that every
# port the models time has a flat figure beside it.
if {$::env(CHECK_STEP) eq "flat"} {
    set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    define_corners slow fast
    foreach {corner cell_corner sram_corner} {
        slow slow_1p08V_125C slow_1p08V_125C
        fast fast_1p32V_m40C fast_1p32V_m55C
    } {
        read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
        foreach bits {64 48 32} {
            read_liberty -corner $corner $sram_folder/lib/RM_IHPSG13_1P_256x${bits}_c2_bm_bist_$sram_corner.lib
        }
    }
    read_db $::env(CHECK_DB)

    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_propagated_clock [all_clocks]
    read_spef -corner slow $::env(CHECK_SLOW_SPEF)
    read_spef -corner fast $::env(CHECK_FAST_SPEF)

    write_port_slacks $work/flat.tsv

    # The database's own outline and pin shapes, beside those of its DEF
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set channel [open $work/database.tsv w]
    puts $channel [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $channel [join [list pin [$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
    close $channel
    exit
}

# ==================================================================
# Views as a chip reads them
# ==================================================================

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $handoff/$macro.lef

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner slow $handoff/${macro}_slow.lib
read_liberty -corner fast $handoff/${macro}_fast.lib

read_verilog $work/top.v
link_design ${macro}_top

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set instance [$block findInst u_macro]
if {$instance eq "NULL" || ![[$instance getMaster] isBlock]} {
    error "u_macro is not linked to the block $macro"
}
set master [$instance getMaster]

# ==================================================================
# Port timing against the models
# ==================================================================

# The macro's functional constraints stand for the chip's side of each
# link: the same clock, budgets, driver and load at the macro's pins.
# The top's own wires are not counted, as in the macro's sign-off.
utl::teeStringBegin
read_sdc $sdc
set sdc_messages [utl::teeStringEnd]

# The SDC's SRAM pins lie inside the model and match nothing here. Any
# other name that matches nothing stops the check.
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-[0-9]+} $line] && ![regexp {'\*/A_DOUT\*'} $line]} {
        error "$sdc: $line"
    }
}
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_port_slacks $work/timing.tsv

# Slew at the macro's clock pin, read from the path to its first input
set clock_lines {}
foreach corner {slow fast} {
    sta::with_output_to_variable report {
        report_checks -to [get_pins u_macro/fft_valid] -corner $corner -path_delay max \
            -fields {slew} -format full_clock_expanded -digits 4
    }
    set found [regexp -all -inline -line {^\s*([0-9.]+)\s+([-0-9.]+)\s+([0-9.]+) \^ u_macro/clk } $report]
    if {[llength $found] != 4} {
        error "no clock slew at u_macro/clk in the $corner report:\n$report"
    }
    lappend clock_lines [join [list clock $corner [lindex $found 1] [lindex $found 3]] \t]
}

# ==================================================================
# Die, macro and supply grid
# ==================================================================

# Margin of the test die around the macro, a multiple of the macro's
# track pitches (0.48 um in x, 0.42 um in y), so that its pins stay on
# the chip's tracks
set margin_um 40.32
set die_width  [expr {[$master getWidth] / double($dbu) + 2 * $margin_um}]
set die_height [expr {[$master getHeight] / double($dbu) + 2 * $margin_um}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 10.08 11.34 [expr {$die_width - 10.08}] [expr {$die_height - 11.34}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

place_macro -macro_name u_macro -location [list $margin_um $margin_um] -orientation R0 -exact
$instance setPlacementStatus FIRM

# A TopMetal2 grid of the chip's own joins the macro's TopMetal1 pins by
# vias alone
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 20.0
define_pdn_grid -name macro -macro -instances u_macro -grid_over_boundary
add_pdn_connect -grid macro -layers {TopMetal1 TopMetal2}
pdngen

# Vias on each supply pin shape of the macro, which stands in R0
set origin [$instance getLocation]
set supply_lines {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set vias {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
                lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set grid [expr {[catch {check_power_grid -net $net_name} message] ? "open" : "connected"}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getName] ne $net_name} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set x1 [expr {[$geometry xMin] + [lindex $origin 0]}]
                set y1 [expr {[$geometry yMin] + [lindex $origin 1]}]
                set x2 [expr {[$geometry xMax] + [lindex $origin 0]}]
                set y2 [expr {[$geometry yMax] + [lindex $origin 1]}]
                set landed 0
                foreach via $vias {
                    lassign $via vx1 vy1 vx2 vy2
                    if {$vx1 >= $x1 && $vx2 <= $x2 && $vy1 >= $y1 && $vy2 <= $y2} {
                        incr landed
                    }
                }
                lappend supply_lines [join [list supply $net_name [[$geometry getTechLayer] getName] \
                    $x1 $y1 $x2 $y2 $landed $grid] \t]
            }
        }
    }
}

# ==================================================================
# Signal wires to every macro pin
# ==================================================================

set_routing_layers -signal Metal2-Metal5
place_pins -hor_layers Metal3 -ver_layers Metal2
global_route
detailed_route -output_drc $work/route_drc.rpt -droute_end_iter 20

set routed 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
set violations 0
if {[file exists $work/route_drc.rpt] && [file size $work/route_drc.rpt] > 0} {
    set channel [open $work/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$violations == 0} {
        error "$work/route_drc.rpt: no violation read from a report that is not empty"
    }
}

# ==================================================================
# Record
# ==================================================================

set channel [open $work/physical.tsv w]
set die [$block getDieArea]
puts $channel [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
puts $channel [join [list macro [$master getName] [$instance getOrient] {*}[$instance getLocation] \
    [$master getWidth] [$master getHeight]] \t]
foreach line [concat $clock_lines $supply_lines] {
    puts $channel $line
}
puts $channel [join [list route $routed [llength $unrouted] $violations {*}$unrouted] \t]
close $channel
write_def $work/top.def

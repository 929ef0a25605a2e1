# ------------------------------------------------------------------
# floorplan.tcl: outline, memories, fence, pins, scan and grid
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# ==================================================================
# Outline
# ==================================================================

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# The core holds the synthesized cells and the SRAMs at the starting
# utilization, in a 1.6:1 rectangle, unless the outline has been frozen.
if {[llength $core_size_um] == 2} {
    lassign $core_size_um core_width core_height
} else {
    set core_area   [expr {($cell_area + $sram_area) / $target_utilization}]
    set core_width  [snap [expr {sqrt($core_area * $core_aspect_ratio)}] $site_width]
    set core_height [snap [expr {$core_width / $core_aspect_ratio}] $row_height]
}

lassign $core_margin_um margin_y margin_x
set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_right + $margin_x}]
set die_height  [expr {$core_top + $margin_y}]
foreach name {core_width core_height core_right core_top die_width die_height} {
    set $name [format %.3f [set $name]]
}

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# Tracks follow the cells' pin grid, not the technology's pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

set_routing_layers -signal $signal_layers

# ==================================================================
# SRAM strips
# ==================================================================

proc find_macro {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "SRAM pattern $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# Correlator SRAMs: north edge, west to east, pins facing down
set x $core_left
foreach pattern $north_srams {
    set inst   [find_macro $pattern]
    set height [microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_top - $height}]] \
        -orientation $north_orientation -exact
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + 2 * $macro_halo_um}]
}
set north_strip_east [expr {$x - $macro_halo_um}]

# Tracker SRAMs: south edge, one at each end, mirrored so pins face up
lassign $south_srams west_pattern east_pattern
set west_sram [find_macro $west_pattern]
set east_sram [find_macro $east_pattern]
set west_width [microns [[$west_sram getMaster] getWidth]]
set east_width [microns [[$east_sram getMaster] getWidth]]
place_macro -macro_name [$west_sram getName] -location [list $core_left $core_bottom] \
    -orientation $south_orientation -exact
place_macro -macro_name [$east_sram getName] -location [list [expr {$core_right - $east_width}] $core_bottom] \
    -orientation $south_orientation -exact

# The clock, reset and scan pins need the centre gap of the south strip
set gap_west  [expr {$core_left + $west_width + $macro_halo_um}]
set gap_east  [expr {$core_right - $east_width - $macro_halo_um}]
set south_gap [expr {$gap_east - $gap_west}]
if {$south_gap < $south_gap_min_um} {
    error [format "south gap %.1f um is under %.1f um; the south strip needs a new plan" \
        $south_gap $south_gap_min_um]
}

set north_strip_bottom [expr {$core_top - $height}]
set south_strip_top    [expr {$core_bottom + [microns [[$west_sram getMaster] getHeight]]}]

# ==================================================================
# Halos and channels
# ==================================================================

set halo [expr {round($macro_halo_um * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[microns [$box xMin]] - $macro_halo_um}] \
                              [expr {[microns [$box yMin]] - $macro_halo_um}] \
                              [expr {[microns [$box xMax]] + $macro_halo_um}] \
                              [expr {[microns [$box yMax]] + $macro_halo_um}]]
}

cut_rows -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um \
    -row_min_width $channel_min_um -row_min_height $channel_min_um

# Channels narrower than the minimum, between two halos or a halo and the
# core edge, take a placement blockage.
set channel_count 0
foreach box $macro_boxes {
    lassign $box x1 y1 x2 y2
    set east_edge $core_right
    foreach other $macro_boxes {
        lassign $other ox1 oy1 ox2 oy2
        if {$ox1 >= $x2 && $oy1 < $y2 && $oy2 > $y1 && $ox1 < $east_edge} {
            set east_edge $ox1
        }
    }
    set width [expr {$east_edge - $x2}]
    if {$width > 1e-3 && $width < $channel_min_um} {
        create_blockage -region [list $x2 [expr {max($y1, $core_bottom)}] $east_edge [expr {min($y2, $core_top)}]]
        incr channel_count
    }
    if {$x1 > $core_left + 1e-3 && $x1 - $core_left < $channel_min_um} {
        create_blockage -region [list $core_left [expr {max($y1, $core_bottom)}] $x1 [expr {min($y2, $core_top)}]]
        incr channel_count
    }
}

# ==================================================================
# Scan flops
# ==================================================================

# Flops are swapped before the grid is built, since OpenROAD's own scan
# replacement was seen to crash on IHP once the grid exists.
source [file join [file dirname [info script]] scan_swap.tcl]

# ==================================================================
# Register file fence
# ==================================================================

set fence_cells {}
set fence_area  0.0
foreach inst [$block getInsts] {
    if {[string match $register_file_cells [$inst getName]]} {
        lappend fence_cells $inst
        set master [$inst getMaster]
        set fence_area [expr {$fence_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {[llength $fence_cells] == 0} {
    error "no cell matches the register file pattern $register_file_cells"
}

# A square at the centre of the logic band, sized for the fill factor
set fence_side [expr {sqrt($fence_area / $register_file_fill)}]
set fence_width  [snap $fence_side $site_width]
set fence_height [snap $fence_side $row_height]
set band_middle  [expr {($north_strip_bottom + $south_strip_top) / 2.0}]
set fence_x1 [expr {$core_left + floor(($core_width - $fence_width) / 2.0 / $site_width) * $site_width}]
set fence_y1 [expr {$core_bottom + floor(($band_middle - $fence_height / 2.0 - $core_bottom) / $row_height) * $row_height}]
set fence_x2 [expr {$fence_x1 + $fence_width}]
set fence_y2 [expr {$fence_y1 + $fence_height}]

set region [odb::dbRegion_create $block register_file]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fence_x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}] \
                          [expr {round($fence_x2 * $dbu)}] [expr {round($fence_y2 * $dbu)}]
set group [odb::dbGroup_create $region register_file]
foreach inst $fence_cells {
    $group addInst $inst
}

# ==================================================================
# Execution unit fence
# ==================================================================

# The complex multiplier and the reciprocal unit, which the placer would
# pull toward the west state memory, take the rows beside the register
# file's west edge. The two MACs settle south of both fences unaided. Each
# unit has a fence of its own, stacked south to north across the register
# file's height with a share in proportion to its area, so both abut the
# register file along their whole width.
set unit_cells  {}
set unit_sets   {}
set unit_area   0.0
foreach pattern $execution_unit_cells {
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    if {[llength $members] == 0} {
        error "no cell matches the execution unit pattern $pattern"
    }
    lappend unit_sets [list $members $area]
    set unit_cells [concat $unit_cells $members]
    set unit_area  [expr {$unit_area + $area}]
}

set unit_width [snap [expr {$unit_area / $execution_unit_fill / $fence_height}] $site_width]
set unit_x2    $fence_x1
set unit_x1    [expr {$unit_x2 - $unit_width}]
if {$unit_x1 < $core_left} {
    error [format "execution unit fence of %.1f um does not fit west of the register file" $unit_width]
}

set unit_y1 $fence_y1
set index 0
foreach unit_set $unit_sets {
    lassign $unit_set members area
    if {$index == [llength $unit_sets] - 1} {
        set unit_y2 $fence_y2
    } else {
        set unit_y2 [expr {$unit_y1 + [snap [expr {$fence_height * $area / $unit_area}] $row_height]}]
    }
    set unit_region [odb::dbRegion_create $block execution_unit_$index]
    $unit_region setRegionType EXCLUSIVE
    odb::dbBox_create $unit_region [expr {round($unit_x1 * $dbu)}] [expr {round($unit_y1 * $dbu)}] \
                                   [expr {round($unit_x2 * $dbu)}] [expr {round($unit_y2 * $dbu)}]
    set unit_group [odb::dbGroup_create $unit_region execution_unit_$index]
    foreach inst $members {
        $unit_group addInst $inst
    }
    set unit_y1 $unit_y2
    incr index
}

# ==================================================================
# Pins
# ==================================================================

source [file join [file dirname [info script]] pins.tcl]
place_edge_pins

# ==================================================================
# FFT port registers
# ==================================================================

# The FFT link leaves 2.5 ns a side at the port, and the placer pulls the
# two-entry port register and fft_ready east toward the tracker, 600 to
# 800 um from their west pins. They take the rows beside their pins;
# the registers of pin_register_cells, whose ports are elsewhere, do not.
set port_cells {}
set port_area  0.0
foreach inst [$block getInsts] {
    set at_pin 0
    foreach pattern $pin_register_cells {
        if {[string match $pattern [$inst getName]]} {
            set at_pin 1
        }
    }
    if {$at_pin} {
        continue
    }
    foreach pattern $fft_port_cells {
        if {[string match $pattern [$inst getName]]} {
            lappend port_cells $inst
            set master [$inst getMaster]
            set port_area [expr {$port_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            break
        }
    }
}
if {[llength $port_cells] == 0} {
    error "no cell matches the FFT port register patterns $fft_port_cells"
}

set pin_low  {}
set pin_high {}
foreach bterm [$block getBTerms] {
    if {![string match fft_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    lappend pin_low  [microns [$box yMin]]
    lappend pin_high [microns [$box yMax]]
}
set port_y1 [expr {$core_bottom + floor(([tcl::mathfunc::min {*}$pin_low] - $fft_port_reach_um - $core_bottom) / $row_height) * $row_height}]
set port_y2 [expr {$core_bottom + ceil(([tcl::mathfunc::max {*}$pin_high] + $fft_port_reach_um - $core_bottom) / $row_height) * $row_height}]
set port_width [snap [expr {$port_area / $fft_port_fill / ($port_y2 - $port_y1)}] $site_width]
set port_x1 $core_left
set port_x2 [expr {$core_left + $port_width}]

set port_region [odb::dbRegion_create $block fft_port]
$port_region setRegionType INCLUSIVE
odb::dbBox_create $port_region [expr {round($port_x1 * $dbu)}] [expr {round($port_y1 * $dbu)}] \
                               [expr {round($port_x2 * $dbu)}] [expr {round($port_y2 * $dbu)}]
set port_group [odb::dbGroup_create $port_region fft_port]
foreach inst $port_cells {
    $port_group addInst $inst
}

# ==================================================================
# Power grid
# ==================================================================

source [file join [file dirname [info script]] power_grid.tcl]

# ==================================================================
# Results
# ==================================================================

set summary [open $reports/floorplan.txt w]
puts $summary [format "cell_area_um2      %.1f" $cell_area]
puts $summary [format "sram_area_um2      %.1f" $sram_area]
puts $summary [format "core_um            %.2f %.2f" $core_width $core_height]
puts $summary [format "die_um             %.2f %.2f" $die_width $die_height]
puts $summary [format "start_utilization  %.4f" [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts $summary [format "south_gap_um       %.2f" $south_gap]
puts $summary [format "north_strip_east   %.2f" $north_strip_east]
puts $summary [format "fence_um           %.2f %.2f %.2f %.2f" $fence_x1 $fence_y1 $fence_x2 $fence_y2]
puts $summary [format "fence_cells        %d" [llength $fence_cells]]
puts $summary [format "unit_fence_um      %.2f %.2f %.2f %.2f" $unit_x1 $fence_y1 $unit_x2 $fence_y2]
puts $summary [format "unit_fence_cells   %d" [llength $unit_cells]]
puts $summary [format "channel_blockages  %d" $channel_count]
puts $summary [format "fft_port_um        %.2f %.2f %.2f %.2f" $port_x1 $port_y1 $port_x2 $port_y2]
puts $summary [format "fft_port_cells     %d" [llength $port_cells]]
close $summary

write_db  $results/floorplan.odb
write_def $results/floorplan.def

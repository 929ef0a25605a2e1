# ------------------------------------------------------------------
# regfile_paths.tcl: register-file path slack at one corner
# ------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner      $::env(REGFILE_CORNER)
set out         $::env(REGFILE_OUT)
file mkdir $out

# ==================================================================
# Views, layout, constraints and parasitics of one corner
# ==================================================================

# One corner is loaded, as in sign-off. The kit's SRAM views carry the
# datasheet's read-data capacitance limit, as sign-off's copies do.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set side        [dict get {slow max fast min} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach bits {64 48 32} {
    read_liberty $sram_folder/lib/RM_IHPSG13_1P_256x${bits}_c2_bm_bist_$sram_corner.lib
}
read_db $::env(REGFILE_DB)

read_sdc $::env(REGFILE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(REGFILE_SPEF)

# ==================================================================
# Register groups
# ==================================================================

set file      u_doppler_tracker.u_register_file
set registers [all_registers -cells]

proc registers_named {pattern} {
    set found {}
    foreach cell $::registers {
        if {[regexp "^$pattern" [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] == 0} {
        error "no register matches $pattern"
    }
    return $found
}

proc pins_of {cells pin} {
    set found [get_pins -quiet -of_objects $cells -filter "name == $pin"]
    if {[llength $found] == 0} {
        error "the cells hold no pin $pin"
    }
    return $found
}

set entries   [registers_named {u_doppler_tracker\.u_register_file\.g_entry\[[0-9]+\]\.value}]
set reads     [registers_named {u_doppler_tracker\.u_register_file\.read_data}]
set writes    [registers_named {u_doppler_tracker\.u_register_file\.pending_}]
set program   [registers_named {u_doppler_tracker\.u_tracker_sequencer\.}]
set operands  [registers_named {u_doppler_tracker\.u_mac_unit_[01]\.held_[ab]}]
set results   [concat [registers_named {u_doppler_tracker\.u_complex_multiplier\.result_}] \
                      [registers_named {u_doppler_tracker\.u_reciprocal_unit\.result\[}]]
set gates     [get_cells $file.g_entry*.u_entry_gate.u_cell]

# Scan inputs are left out, so that chain neighbours do not count
set classes [list \
    read         $entries  [pins_of $reads D] \
    read_address $program  [pins_of $reads D] \
    bypass       $writes   [pins_of $reads D] \
    write        $writes   [concat [pins_of $entries D] [pins_of $gates GATE]] \
    operand      $reads    [pins_of $operands D] \
    result       $results  [pins_of $writes D]]

# ==================================================================
# Paths by class
# ==================================================================

set period [get_property [get_clocks clk] period]
set table  [open $out/paths_$corner.tsv w]
set report [open $out/paths_$corner.rpt w]
puts $table [join {record class check endpoint slack_ns startpoint group required_edge_ns path_delay unconstrained} \t]

proc emit {record class path_end} {
    puts $::table [join [list $record $class [$path_end check_role] [get_full_name [$path_end pin]] \
        [format %.4f [expr {[$path_end slack] * 1e9}]] \
        [get_full_name [get_property $path_end startpoint]] [$path_end path_group] \
        [format %.4f [expr {[$path_end target_clk_time] * 1e9}]] \
        [$path_end is_path_delay] [$path_end is_unconstrained]] \t]
}

foreach {class starts ends} $classes {
    puts $table [join [list pins $class $side endpoints [llength $ends]] \t]
    foreach path_end [find_timing_paths -from $starts -to $ends -path_delay $side -unconstrained \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        emit path $class $path_end
    }
    puts $report "==== $class, $corner corner, worst path"
    sta::with_output_to_variable text {
        report_checks -from $starts -to $ends -path_delay $side -format full_clock_expanded \
            -fields {slew cap fanout} -digits 4
    }
    puts $report $text

    # Every start, for the comparison with sign-off at the same endpoints
    foreach path_end [find_timing_paths -to $ends -path_delay $side \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        emit endpoint $class $path_end
    }
}
puts $table [join [list period clk $side clk [format %.4f $period]] \t]
close $report

# ==================================================================
# Parasitics and exceptions as the timer holds them
# ==================================================================

sta::with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
foreach line [split $annotation \n] {
    set pin [string trim $line]
    if {[string match "$file.*" $pin] || [string match "u_doppler_tracker.u_mac_unit_*" $pin] ||
        [string match "u_doppler_tracker.u_complex_multiplier.*" $pin] ||
        [string match "u_doppler_tracker.u_reciprocal_unit.*" $pin]} {
        incr unannotated
    }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> total]} {
    error "cannot read report_parasitic_annotation"
}
puts $table [join [list annotation all $side unannotated $total] \t]
puts $table [join [list annotation units $side unannotated $unannotated] \t]
close $table

write_sdc -no_timestamp $out/constraints_$corner.sdc

# ------------------------------------------------------------------
# report.tcl: timing and design rules of a stage in one mode
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] endpoints.tcl]

set reports $::env(FLOW_REPORTS)
set stage   $::env(FLOW_STAGE)
set prefix  $reports/${stage}_$::env(FLOW_MODE)

# ==================================================================
# Clocks and parasitics
# ==================================================================

if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# The sign-off corners use extracted wires, so a routed stage does too,
# each corner with its own capacitance factor (parasitics.tcl).
if {$stage in {route final}} {
    read_corner_extraction $prefix
} else {
    estimate_parasitics -placement
}

# ==================================================================
# Setup at the slow corner, hold at the fast corner
# ==================================================================

report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 \
    -fields {slew cap fanout} -format full_clock_expanded > $prefix.setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 \
    -fields {slew cap fanout} -format full_clock_expanded > $prefix.hold.txt

write_endpoint_slack $prefix.endpoints.tsv

# ==================================================================
# Design rules and constraint coverage
# ==================================================================

report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $prefix.rules.txt

sta::with_output_to_variable coverage {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
sta::with_output_to_variable open_inputs {
    check_setup -verbose -no_input_delay
}
set undelayed {}
foreach line [lrange [split $open_inputs \n] 1 end] {
    set port [string trim $line]
    if {$port ne "" && [lsearch -exact $asynchronous_inputs $port] < 0} {
        lappend undelayed $port
    }
}
if {[llength $undelayed] > 0} {
    append coverage "Inputs with neither an input delay nor a bound: $undelayed\n"
}

# ==================================================================
# Clock at the port registers
# ==================================================================

# A register counts for a port when a path joins them in this mode.
# The slow corner gives each its latest clock, the fast its earliest.
set port_registers {}
foreach path_end [find_timing_paths -from [all_inputs] -corner slow -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    if {[$path_end is_check]} {
        lappend port_registers [get_cells -of_objects [$path_end pin]]
    }
}
foreach path_end [find_timing_paths -to [all_outputs] -corner slow -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_cells -quiet -of_objects [$path_end startpoint]]
    if {$start ne ""} {
        lappend port_registers $start
    }
}

set names {}
foreach cell $port_registers {
    lappend names [get_full_name $cell]
}
set clock_pins {}
foreach cell [lsort -unique $names] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
        dict set clock_pins $cell $pin
    }
}

set clock_lines {}
if {$stage ne "place" && [dict size $clock_pins] > 0} {
    set window [open $prefix.port_clock.txt w]
    foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
        set values {}
        dict for {cell pin} $clock_pins {
            set arrival [get_property $pin $property]
            lappend values $arrival
            puts $window [format "%-5s %8.3f  %s" $corner $arrival $cell]
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend clock_lines [format "port_clock_%s_ns   mean %.3f  min %.3f  max %.3f  from mean -%.3f +%.3f  registers %d" \
            $corner $mean $low $high [expr {$mean - $low}] [expr {$high - $mean}] [llength $values]]
    }
    close $window

    sta::with_output_to_variable skew_report {
        report_clock_skew -setup -corner slow -digits 3
        report_clock_skew -hold -corner fast -digits 3
    }
    set skew [open $prefix.skew.txt w]
    puts $skew $skew_report
    close $skew
}

# ==================================================================
# Clock tree and gates
# ==================================================================

if {$stage ne "place"} {
    source [file join [file dirname [info script]] clock_report.tcl]
}

# ==================================================================
# Summary
# ==================================================================

set summary [open $prefix.summary.txt w]
puts $summary [format "setup_wns_ns        %.3f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_ns        %.3f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_ns         %.3f" [worst_slack -min -corner fast]]
puts $summary [format "slew_violations     %d" [sta::max_slew_violation_count]]
puts $summary [format "cap_violations      %d" [sta::max_capacitance_violation_count]]
puts $summary [format "fanout_violations   %d" [sta::max_fanout_violation_count]]
puts $summary [format "metal_fill_shapes   %d" [llength [$block getFills]]]
foreach line $clock_lines {
    puts $summary $line
}
puts $summary "check_setup         [expr {[string trim $coverage] eq {} ? {clean} : {see below}}]"
puts $summary [string trim $coverage]
puts $summary ""
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $prefix.summary.txt

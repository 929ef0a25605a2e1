# ------------------------------------------------------------------
# clock_report.tcl: clock tree, clock gates and gating checks
# ------------------------------------------------------------------

# Slow figures are the latest arrivals and fast figures the earliest,
# derates included, as in the port clock report.

set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# ==================================================================
# Clock network
# ==================================================================

# Walks from the clock port through repeaters and gates. Every flop
# records the gates above it, outermost first.
proc walk_clock_network {port_name} {
    global block clock_gate_masters
    set repeaters {}
    set gate_buffers [dict create]
    set gates     {}
    set flops     [dict create]
    set macros    {}
    set others    {}
    set port [$block findBTerm $port_name]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock port $port_name drives nothing"
    }
    set pending [list [list [$port getNet] {}]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net above
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [get_full_name [get_cells [$inst getName]]]
            if {[lsearch -exact $clock_gate_masters [$master getName]] >= 0} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    lappend others "$name/[[$iterm getMTerm] getName]"
                    continue
                }
                lappend gates $name
                set output [[$inst findITerm GCLK] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [concat $above [list $name]]]
                }
            } elseif {[$master isBlock]} {
                lappend macros "$name/[[$iterm getMTerm] getName]"
            } elseif {[$master isSequential]} {
                dict set flops "$name/[[$iterm getMTerm] getName]" $above
            } else {
                set inputs  0
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin getSigType] ne "SIGNAL"} {
                        continue
                    }
                    if {[$pin isInputSignal]} {
                        incr inputs
                    } elseif {[$pin isOutputSignal]} {
                        lappend outputs $pin
                    }
                }
                if {$inputs != 1 || [llength $outputs] != 1} {
                    lappend others "$name/[[$iterm getMTerm] getName]"
                    continue
                }
                lappend repeaters $name
                if {[llength $above] > 0} {
                    dict incr gate_buffers [lindex $above end]
                }
                set output [[lindex $outputs 0] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output $above]
                }
            }
        }
    }
    if {[llength $others] > 0} {
        error "clock reaches cells that are neither repeaters, gates nor registers: [lrange $others 0 9]"
    }
    return [list $repeaters $gate_buffers $gates $flops $macros]
}

proc arrival_stats {values} {
    if {[llength $values] == 0} {
        return {- - -}
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

proc format_stats {stats} {
    if {[lindex $stats 0] eq "-"} {
        return [format "%6s %6s %6s" - - -]
    }
    return [format "%6.3f %6.3f %6.3f" {*}$stats]
}

lassign [walk_clock_network clk] clock_repeaters clock_gate_buffers clock_gates clock_flops clock_macros

# ==================================================================
# Arrivals
# ==================================================================

set arrivals [dict create]
dict for {pin_name above} $clock_flops {
    set pin [get_pins $pin_name]
    dict set arrivals $pin_name [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

set gate_flops [dict create]
set free_slow  {}
set free_fast  {}
set all_slow   {}
set all_fast   {}
dict for {pin_name above} $clock_flops {
    lassign [dict get $arrivals $pin_name] slow fast
    lappend all_slow $slow
    lappend all_fast $fast
    if {[llength $above] == 0} {
        lappend free_slow $slow
        lappend free_fast $fast
    }
    foreach gate $above {
        dict lappend gate_flops $gate [list $slow $fast [expr {[lindex $above end] eq $gate}]]
    }
}

# ==================================================================
# Gating checks
# ==================================================================

# Worst slack at each gate's enable and test enable, setup and hold at
# both corners. A test enable that the mode's case analysis holds
# constant has no path and is listed by its value.
proc gating_slacks {pins} {
    set slacks [dict create]
    set worst  [dict create]
    set roles  {}
    foreach {side corner} {max slow max fast min fast min slow} {
        dict set worst $side $corner ""
        if {[llength $pins] == 0} {
            continue
        }
        foreach path_end [find_timing_paths -path_delay $side -corner $corner -to $pins \
                              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set gate  [get_full_name [get_cells -of_objects [$path_end pin]]]
            set slack [expr {[$path_end slack] * 1e9}]
            dict set slacks $gate $side $corner $slack
            lappend roles [$path_end check_role]
            set current [dict get $worst $side $corner]
            if {$current eq "" || $slack < $current} {
                dict set worst $side $corner $slack
            }
        }
    }
    return [list $slacks $worst [lsort -unique $roles]]
}

set gate_pins {}
set test_pins {}
foreach gate $clock_gates {
    lappend gate_pins [get_pins $gate/GATE]
    lappend test_pins [get_pins $gate/SCE]
}
lassign [gating_slacks $gate_pins] gating gating_worst gating_roles
lassign [gating_slacks $test_pins] test_gating test_worst test_roles

set untimed_gates 0
set untimed_tests 0
set constant_tests [dict create]
foreach gate $clock_gates {
    if {![dict exists $gating $gate max slow] || ![dict exists $gating $gate min fast]} {
        incr untimed_gates
    }
    if {![dict exists $test_gating $gate max slow] || ![dict exists $test_gating $gate min fast]} {
        incr untimed_tests
    }
    dict incr constant_tests [sta::pin_sim_logic_value [get_pins $gate/SCE]]
}

proc slack_field {slacks gate side corner {constant ""}} {
    if {[dict exists $slacks $gate $side $corner]} {
        return [format "%7.3f" [dict get $slacks $gate $side $corner]]
    }
    if {$constant in {0 1}} {
        return [format "%7s" const$constant]
    }
    return [format "%7s" untimed]
}

# ==================================================================
# Clock power
# ==================================================================

# The clock group of report_power at the typical corner, with the
# timer's default activity. Only the functional mode is priced.
set clock_power_mw ""
if {$::env(FLOW_MODE) eq "func"} {
    sta::with_output_to_variable power_text {
        report_power -corner typ
    }
    foreach line [split $power_text \n] {
        if {[regexp {^\s*Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> watts]} {
            set clock_power_mw [expr {$watts * 1e3}]
        }
    }
    if {$clock_power_mw eq ""} {
        error "report_power at typ: no Clock group in\n$power_text"
    }
}

# ==================================================================
# Record
# ==================================================================

set slow_stats [arrival_stats $all_slow]
set fast_stats [arrival_stats $all_fast]
set free_slow_stats [arrival_stats $free_slow]
set free_fast_stats [arrival_stats $free_fast]

# A gate's registers are late when their mean follows the ungated mean
set late_gate  ""
set late_slow  ""
set early_slow ""
dict for {gate rows} $gate_flops {
    set values {}
    foreach row $rows {
        lappend values [lindex $row 0]
    }
    set offset [expr {[lindex [arrival_stats $values] 1] - [lindex $free_slow_stats 1]}]
    if {$late_slow eq "" || $offset > $late_slow} {
        set late_slow $offset
        set late_gate $gate
    }
    if {$early_slow eq "" || $offset < $early_slow} {
        set early_slow $offset
    }
}

set tree_line [format "clock_tree          buffers %d  gates %d  flops %d (%d gated)  insertion slow %.3f/%.3f/%.3f ns  fast %.3f/%.3f/%.3f ns  spread slow %.3f fast %.3f" \
    [llength $clock_repeaters] [llength $clock_gates] [dict size $clock_flops] \
    [expr {[dict size $clock_flops] - [llength $free_slow]}] {*}$slow_stats {*}$fast_stats \
    [expr {[lindex $slow_stats 2] - [lindex $slow_stats 0]}] [expr {[lindex $fast_stats 2] - [lindex $fast_stats 0]}]]
if {$late_slow eq ""} {
    set gated_line "clock_gated_ns      no gated flops"
} else {
    set gated_line [format "clock_gated_ns      gate means from the ungated mean %+.3f to %+.3f at slow, latest %s" \
        $early_slow $late_slow $late_gate]
}
set gating_line "clock_gating_ns    "
foreach {side corner label} {max slow setup max fast setup min fast hold min slow hold} {
    set worst [dict get $gating_worst $side $corner]
    if {$worst ne ""} {
        set worst [format %.3f $worst]
    }
    append gating_line [format "  %s %s %s" $label $corner $worst]
}
append gating_line "  untimed $untimed_gates"
set test_line "clock_test_enable_ns"
foreach {side corner label} {max slow setup max fast setup min fast hold min slow hold} {
    set worst [dict get $test_worst $side $corner]
    if {$worst ne ""} {
        set worst [format %.3f $worst]
    }
    append test_line [format "  %s %s %s" $label $corner $worst]
}
append test_line "  untimed $untimed_tests  logic values"
foreach value [lsort [dict keys $constant_tests]] {
    append test_line " $value:[dict get $constant_tests $value]"
}

set quote_line [format "clk: %d buffers, %d gates, insertion %.3f/%.3f/%.3f ns slow and %.3f/%.3f/%.3f ns fast (min/mean/max at %d flops)" \
    [llength $clock_repeaters] [llength $clock_gates] {*}$slow_stats {*}$fast_stats [dict size $clock_flops]]
if {$late_slow ne ""} {
    append quote_line [format ", gated flops' means %+.3f to %+.3f ns from the ungated mean" $early_slow $late_slow]
}
set worst_setup [dict get $gating_worst max slow]
set worst_hold  [dict get $gating_worst min fast]
if {$worst_setup ne "" && $worst_hold ne ""} {
    append quote_line [format ", gating checks %+.3f ns setup and %+.3f ns hold" $worst_setup $worst_hold]
}
if {$clock_power_mw ne ""} {
    append quote_line [format ", clock network %.2f mW at typical" $clock_power_mw]
}

set report_file [open $prefix.clock_tree.txt w]
puts $report_file $quote_line
puts $report_file ""
puts $report_file $tree_line
puts $report_file $gated_line
puts $report_file $gating_line
puts $report_file $test_line
if {$clock_power_mw ne ""} {
    puts $report_file [format "clock_power_mw      %.2f  (typ, default activity)" $clock_power_mw]
}
puts $report_file [format "check roles at the gate enables: %s" $gating_roles]
puts $report_file [format "check roles at the test enables: %s" $test_roles]
puts $report_file ""
puts $report_file "Arrivals in ns: slow is the latest, fast the earliest. Flops counts every flop below a gate, own those whose nearest gate it is, bufs the buffers between it and them. Slacks of the enable (GATE), then of the test enable (SCE, te_); a test enable held constant by the mode shows its value."
puts $report_file ""
puts $report_file [format "%-64s %5s %5s %4s  %6s  %-20s  %6s  %-20s  %7s %7s %7s %7s  %7s %7s %7s %7s" gate flops own bufs \
    clk_sl "flops_slow min/mean/max" clk_fa "flops_fast min/mean/max" su_slow su_fast ho_fast ho_slow \
    te_su_sl te_su_fa te_ho_fa te_ho_sl]
puts $report_file [format "%-64s %5d %5d %4s  %6s  %s  %6s  %s" (ungated) [llength $free_slow] [llength $free_slow] \
    - - [format_stats $free_slow_stats] - [format_stats $free_fast_stats]]
foreach gate [lsort $clock_gates] {
    set clock_pin [get_pins $gate/CLK]
    set slow_values {}
    set fast_values {}
    set own 0
    if {[dict exists $gate_flops $gate]} {
        foreach row [dict get $gate_flops $gate] {
            lassign $row slow fast nearest
            lappend slow_values $slow
            lappend fast_values $fast
            incr own $nearest
        }
    }
    set buffers 0
    if {[dict exists $clock_gate_buffers $gate]} {
        set buffers [dict get $clock_gate_buffers $gate]
    }
    set constant [sta::pin_sim_logic_value [get_pins $gate/SCE]]
    puts $report_file [format "%-64s %5d %5d %4d  %6.3f  %s  %6.3f  %s  %s %s %s %s  %s %s %s %s" $gate [llength $slow_values] $own $buffers \
        [get_property $clock_pin arrival_max_rise] [format_stats [arrival_stats $slow_values]] \
        [get_property $clock_pin arrival_min_rise] [format_stats [arrival_stats $fast_values]] \
        [slack_field $gating $gate max slow] [slack_field $gating $gate max fast] \
        [slack_field $gating $gate min fast] [slack_field $gating $gate min slow] \
        [slack_field $test_gating $gate max slow $constant] [slack_field $test_gating $gate max fast $constant] \
        [slack_field $test_gating $gate min fast $constant] [slack_field $test_gating $gate min slow $constant]]
}
foreach pin_name $clock_macros {
    set pin [get_pins $pin_name]
    puts $report_file [format "macro %-58s  slow %6.3f  fast %6.3f" $pin_name \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $report_file

lappend clock_lines $tree_line $gated_line $gating_line $test_line
if {$clock_power_mw ne ""} {
    lappend clock_lines [format "clock_power_mw      %.2f" $clock_power_mw]
}

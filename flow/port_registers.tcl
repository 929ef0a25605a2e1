# ------------------------------------------------------------------
# port_registers.tcl: earlier clocks for late output port registers
# ------------------------------------------------------------------

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
            incr count
        }
    }
    return $count
}

# The registers on port paths: the endpoints of the input ports' paths and
# the startpoints of the output ports' paths, as a dict of register name
# to its clock pin. Sign-off holds their clock arrivals within a window
# round their mean, at every corner.
proc port_register_clock_pins {} {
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
    set clock_pins [dict create]
    foreach cell [lsort -unique $names] {
        set pin [get_pins -quiet $cell/CLK]
        if {$pin ne ""} {
            dict set clock_pins $cell $pin
        }
    }
    return $clock_pins
}

# Mean clock arrival of the port registers at the slow corner
proc port_register_mean_slow {} {
    set values {}
    dict for {cell pin} [port_register_clock_pins] {
        lappend values [get_property $pin arrival_max_rise]
    }
    if {[llength $values] == 0} {
        error "no port registers found"
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Least setup slack at a register's data and scan inputs
proc input_setup {register} {
    set least 1e9
    foreach iterm [$register getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]
            || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        set slack [get_property [pin_of $iterm] slack_max]
        if {$slack ne "" && $slack < $least} {
            set least $slack
        }
    }
    return $least
}

# Latest slow-corner arrival of the port registers that are no listed
# offset, from their mean
proc port_registers_late {clock_pins offset_patterns} {
    set values {}
    set others {}
    dict for {cell pin} $clock_pins {
        set arrival [get_property $pin arrival_max_rise]
        lappend values $arrival
        set offset 0
        foreach pattern $offset_patterns {
            if {[string match $pattern $cell]} {
                set offset 1
            }
        }
        if {!$offset} {
            lappend others $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [expr {[tcl::mathfunc::max {*}$others] - $mean}]
}

# Output budgets count from the clock pin, so the tree's insertion delay
# is part of every output path. A register whose output port has less
# setup slack than below_ns takes its clock from a net further up the
# tree, one buffer at a time until the port has below_ns. Each step must
# find room under the fanout limit, stay within max_advance_ns in all,
# keep the register's slow-corner arrival at earliest_ns or later (the
# port registers' clock window) and leave the register's own inputs
# keep_ns of setup. With a hold floor, the paths that it launches also
# keep that much hold. A register that matches offset_patterns is a
# listed timing offset of sign-off: the window does not bind it, and it
# may advance by offset_max_ns. With late_ns, each step is tried and kept
# only if it gains and leaves no other port register more than late_ns
# behind the mean. The result lists the moved registers, the changed
# clock nets and a line for each port.
proc advance_output_registers {below_ns keep_ns max_advance_ns hold_floor_ns {earliest_ns ""}
                               {offset_patterns {}} {offset_max_ns 0.0} {late_ns ""}} {
    global block clock_fanout
    set advanced   {}
    set clock_nets {}
    set clock_log  {}
    set clock_pins [expr {$late_ns eq "" ? {} : [port_register_clock_pins]}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set port [get_ports [$bterm getName]]
        set port_slack [get_property $port slack_max]
        if {$port_slack >= $below_ns} {
            continue
        }
        set path_end [lindex [find_timing_paths -path_delay max -corner slow -to $port] 0]
        set register [$block findInst [get_full_name [get_cells -of_objects [$path_end startpoint]]]]
        set clock_iterm [$register findITerm CLK]
        if {$register eq "NULL" || $clock_iterm eq "NULL"} {
            lappend clock_log [format "%-18s %7.3f  not launched by a register" [$bterm getName] $port_slack]
            continue
        }
        set leaf_net [$clock_iterm getNet]
        set register_clock [pin_of $clock_iterm]
        set register_earliest $earliest_ns
        set register_max      $max_advance_ns
        foreach pattern $offset_patterns {
            if {[string match $pattern [$register getName]]} {
                set register_earliest ""
                set register_max      $offset_max_ns
            }
        }
        set input_setup  1e9
        set output_hold  1e9
        foreach iterm [$register getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set name [[$iterm getMTerm] getName]
            if {$name eq "CLK"} {
                continue
            }
            set pin [pin_of $iterm]
            if {[$iterm isInputSignal]} {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $input_setup} {
                    set input_setup $slack
                }
            } else {
                set slack [get_property $pin slack_min]
                if {$slack ne "" && $slack < $output_hold} {
                    set output_hold $slack
                }
            }
        }

        # Climb the tree one buffer at a time while every bound holds
        set net          $leaf_net
        set target_net   ""
        set advance_slow 0.0
        set advance_fast 0.0
        set verdict      ""
        set first_arrival [get_property $register_clock arrival_max_rise]
        set first_fast    [get_property $register_clock arrival_min_rise]
        set last_arrival  $first_arrival
        set on_net        $leaf_net
        set skipped       {}
        if {$late_ns ne ""} {
            set late_bound [expr {max($late_ns, [port_registers_late $clock_pins $offset_patterns] + 0.005)}]
        }
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
                set verdict "clock driver is no buffer"
                break
            }
            set buffer    [$driver getInst]
            set up_net    [[$buffer findITerm A] getNet]
            set up_clock  [get_pins [$buffer getName]/A]
            set up_slow   [expr {$first_arrival - [get_property $up_clock arrival_max_rise]}]
            set up_fast   [expr {$first_fast - [get_property $up_clock arrival_min_rise]}]
            if {[sink_count $up_net] + 1 > $clock_fanout} {
                set verdict "parent net full"
            } elseif {$up_slow > $register_max} {
                set verdict "advance too large"
            } elseif {$register_earliest ne "" && [get_property $up_clock arrival_max_rise] < $register_earliest} {
                set verdict "clock window"
            } elseif {$late_ns eq "" && $input_setup - $up_slow < $keep_ns} {
                set verdict "inputs would lose setup"
            } elseif {$hold_floor_ns ne "" && $output_hold - $up_fast < $hold_floor_ns} {
                set verdict "launched paths would lose hold"
            }
            if {$verdict ne ""} {
                break
            }

            # With late_ns, each step is tried on the estimated wires: the
            # new net's load can slow its driver, and the other port
            # registers behind it, more than the step gains
            if {$late_ns ne ""} {
                $clock_iterm disconnect
                $clock_iterm connect $up_net
                estimate_parasitics -placement
                set arrival [get_property $register_clock arrival_max_rise]
                set late [port_registers_late $clock_pins $offset_patterns]
                if {$arrival > $last_arrival - 0.02} {
                    # A weak driver of a long net gains nothing, and the
                    # net above it may
                    lappend skipped [format "%s %.3f ns" [$up_net getName] $arrival]
                    $clock_iterm disconnect
                    $clock_iterm connect $on_net
                    estimate_parasitics -placement
                    set net $up_net
                    continue
                } elseif {$late > $late_bound} {
                    set verdict [format "others %.3f ns late on %s" $late [$up_net getName]]
                } elseif {[input_setup $register] < $keep_ns} {
                    set verdict [format "inputs would lose setup on %s (%.3f ns, inputs %.3f)" \
                                     [$up_net getName] $arrival [input_setup $register]]
                }
                if {$verdict ne ""} {
                    $clock_iterm disconnect
                    $clock_iterm connect $on_net
                    estimate_parasitics -placement
                    break
                }
                set up_slow [expr {$first_arrival - $arrival}]
                set last_arrival $arrival
                set on_net $up_net
            }
            set target_net   $up_net
            set advance_slow $up_slow
            set advance_fast $up_fast
            set net          $up_net
            if {$port_slack + $advance_slow >= $below_ns} {
                set verdict "enough"
                break
            }
        }
        lappend clock_log [format "%-18s %7.3f  %s from %s to %s: advance %.3f slow %.3f fast, inputs %.3f, hold %.3f, stopped: %s" \
            [$bterm getName] $port_slack [$register getName] [$leaf_net getName] \
            [expr {$target_net eq "" ? "-" : [$target_net getName]}] \
            $advance_slow $advance_fast $input_setup $output_hold \
            [expr {[llength $skipped] ? "$verdict, no gain on [join $skipped {, }]" : $verdict}]]
        if {$target_net eq ""} {
            continue
        }
        set parent_net $target_net
        $clock_iterm disconnect
        $clock_iterm connect $parent_net
        lappend advanced [$register getName]
        lappend clock_nets [$leaf_net getName] [$parent_net getName]
    }
    return [list $advanced $clock_nets $clock_log]
}

# ------------------------------------------------------------------
# clock.tcl: clock tree, timing repair and legalization
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# ==================================================================
# Clock tree
# ==================================================================

# A gated clock of a few registers can be left without a tree, which
# sign-off refuses, so each such net gets one buffer at its gate. In a
# trial on this block the builder buffered gated nets of 4, 8 and 10
# flops itself and left one of a single flop bare. The buffer goes in
# ahead of the tree so that the builder counts its delay, since one
# added after balancing left that flop 0.13 ns late.
set leaf_count 0
foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set registers 0
    set others    0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$others == 0 && $registers > 0 && $registers <= $small_clock_sinks} {
        insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
            -buffer_name clock_leaf_buffer -net_name clock_leaf_net
        incr leaf_count
    }
}
puts "clock: $leaf_count small gated clocks buffered"
if {$leaf_count > 0} {
    detailed_placement
}

# The tree is built on nominal wires. Estimated clock latency already
# exceeds the extracted one at the slow corner by 0.2 to 0.3 ns, and the
# scaled wires cost the tree a level, about 0.15 ns at every port.
set_wire_parasitics {slow 1.0 fast 1.0 typ 1.0}
estimate_parasitics -placement

# Each gated subtree is balanced against the ungated tree, with the gate's
# own delay and the levels below it counted. A skew bound holds the gates'
# clock pins low in the tree, and the deepest gated branch then made every
# flop 0.15 ns later, so none is given.
clock_tree_synthesis -sink_clustering_size $clock_fanout -max_slew $clock_max_slew_ns -balance_levels
set_wire_parasitics $wire_capacitance_scale

# ==================================================================
# Constraints behind the tree
# ==================================================================

set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# ==================================================================
# Timing repair and output port registers
# ==================================================================

estimate_parasitics -placement
set_max_transition $repair_max_slew_ns [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin_ns

# Output budgets count from the clock pin. An output port that repair
# left below clock_output_below_ns takes its register's clock from a net
# further up the tree built above, never from a branch of its own, within
# the port registers' clock window less a keep for the change from
# estimates to extraction. A listed offset may climb further. The
# registers are found by a query of the output ports' paths; setup repair
# then runs again for the paths into them, and the routed ECO only trims
# what is left.
source [file join [file dirname [info script]] port_registers.tcl]
set port_mean_slow [port_register_mean_slow]
lassign [advance_output_registers $clock_output_below_ns $clock_input_keep_ns $clock_advance_max_ns "" \
             [expr {$port_mean_slow - $clock_window_keep_ns}] \
             $clock_offset_registers $clock_offset_max_ns $clock_window_keep_ns] advanced clock_nets clock_log
puts "clock: port registers' mean arrival [format %.3f $port_mean_slow] ns at the slow corner"
puts "clock: [llength $advanced] output port registers advanced"
set log_file [open $reports/cts_port_registers.txt w]
puts $log_file [format "port_mean_slow_ns    %.3f" $port_mean_slow]
puts $log_file [format "registers_advanced   %d" [llength $advanced]]
puts $log_file [join $clock_log \n]
close $log_file
if {[llength $advanced] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin_ns
}

repair_timing -hold -hold_margin $hold_margin_ns

detailed_placement
check_placement -verbose

# ==================================================================
# Results
# ==================================================================

global_connect

write_db      $results/cts.odb
write_def     $results/cts.def
write_verilog $results/cts.v

# ------------------------------------------------------------------
# eco.tcl: routed ECO that takes surplus hold buffers off late paths
# ------------------------------------------------------------------

# On the routed layout, with the extracted wires of each corner, this
# stage mends the two classes of late path that the estimates leave:
#  - an output port whose register's clock insertion is the larger part
#    of its budget: the register takes its clock one tree level earlier;
#  - paths padded for hold beyond need. Hold is repaired on placement and
#    global-route estimates, which read the capture clock at the input
#    ports later than extracted, in steps of a delay cell, and each delay
#    cell costs about 2.5 times its fast-corner delay in setup at the
#    slow corner. A hold buffer goes where setup slack through it is
#    under eco_setup_below_ns and hold through it stays at least
#    eco_hold_floor_ns without it.
# The changed nets are then routed again.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] endpoints.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# The repairs' view: the functional constraints with scan_en free
set_propagated_clock [all_clocks]
read_corner_extraction $reports/eco

set fast_index [lsearch -exact $corner_names fast]
if {$fast_index < 0} {
    error "no corner fast among $corner_names"
}

# ==================================================================
# Delay of a buffer at the fast corner
# ==================================================================

# report_edges gives min:max per corner in the order of define_corners.
# The larger fast value over both edges counts, so hold is not overrated.
proc fast_delay {name} {
    global fast_index corner_names
    sta::with_output_to_variable text {
        report_edges -from [get_pins $name/A] -to [get_pins $name/X]
    }
    set delay ""
    foreach line [split $text \n] {
        if {![regexp {^\s*[\^v] -> [\^v] (\S+)$} $line -> values]} {
            continue
        }
        set fields [split $values :]
        if {[llength $fields] != 2 * [llength $corner_names]} {
            error "report_edges of $name: unexpected delays '$values'"
        }
        set value [lindex $fields [expr {2 * $fast_index + 1}]]
        if {![string is double -strict $value]} {
            error "report_edges of $name: unexpected delay '$value'"
        }
        if {$delay eq "" || $value > $delay} {
            set delay $value
        }
    }
    if {$delay eq ""} {
        error "report_edges of $name: no delay in '$text'"
    }
    return $delay
}

# Hold buffers on late paths, and their cones

proc hold_buffers {} {
    global block eco_setup_below_ns
    set found {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} {
            continue
        }
        if {![regexp {^sg13g2_(dlygate4sd[123]_1|buf_[0-9]+)$} [[$inst getMaster] getName]]} {
            continue
        }
        set output [get_pins $name/X]
        set setup [get_property $output slack_max]
        if {$setup < $eco_setup_below_ns} {
            lappend found [list $name $setup [get_property $output slack_min]]
        }
    }
    return [lsort -real -index 1 $found]
}

proc cone_cells {name} {
    set cells {}
    foreach cell [concat [get_fanin -to [get_pins $name/A] -flat -only_cells] \
                         [get_fanout -from [get_pins $name/X] -flat -only_cells]] {
        set cell_name [get_full_name $cell]
        if {$cell_name ne ""} {
            lappend cells $cell_name
        }
    }
    return $cells
}

set before_setup [worst_slack -max -corner slow]
set before_hold  [worst_slack -min -corner fast]
write_endpoint_slack $reports/eco_before.endpoints.tsv

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ==================================================================
# Hold buffers on late paths
# ==================================================================

# Each round takes at most one buffer from any cone of logic, so that
# every choice is made on timing that counts the ones before it. A joined
# net has lost its extracted wire, which underrates its delay and keeps
# the hold estimate on the safe side.
set removed   {}
set survivors {}
set log       {}
for {set round 1} {$round <= 12} {incr round} {
    set blocked [dict create]
    set chosen  {}
    foreach candidate [hold_buffers] {
        lassign $candidate name setup hold
        if {[dict exists $blocked $name]} {
            continue
        }
        set delay [fast_delay $name]
        if {$hold - $delay < $eco_hold_floor_ns} {
            continue
        }
        lappend chosen $name
        lappend log [format "round %2d  %-16s %-24s setup %7.3f  hold %6.3f  fast delay %5.3f" \
            $round $name [[[$block findInst $name] getMaster] getName] $setup $hold $delay]
        foreach cell [cone_cells $name] {
            dict set blocked $cell 1
        }
    }
    if {[llength $chosen] == 0} {
        break
    }
    foreach name $chosen {
        set inst [$block findInst $name]
        set nets [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]]
        set net_names {}
        foreach net $nets {
            lappend net_names [$net getName]
        }
        set cell [get_cells -quiet $name]
        if {[llength $cell] != 1} {
            error "hold buffer $name not found once"
        }
        remove_buffers $cell
        if {[$block findInst $name] ne "NULL"} {
            error "remove_buffers left $name in place"
        }
        set kept 0
        foreach net_name $net_names {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                lappend survivors $net_name
                incr kept
            }
        }
        if {$kept != 1} {
            error "taking out $name left $kept of its nets $net_names"
        }
        lappend removed $name
    }
}

# ==================================================================
# Output port registers
# ==================================================================

# Late output port registers take an earlier clock again on the
# extracted layout, within the port registers' clock window, and here
# the paths that they launch keep eco_advance_hold_floor_ns of hold,
# since no hold repair follows. The clock stage made the large advances;
# this only trims.
source [file join [file dirname [info script]] port_registers.tcl]
set port_mean_slow [port_register_mean_slow]
lassign [advance_output_registers $eco_output_below_ns $eco_output_keep_ns \
             $eco_clock_advance_max_ns $eco_advance_hold_floor_ns \
             [expr {$port_mean_slow - $eco_window_keep_ns}] \
             $clock_offset_registers $eco_clock_advance_max_ns] advanced clock_nets clock_log

# ==================================================================
# Routes of the changed nets
# ==================================================================

# The joined nets and the changed clock nets are routed again from their pins
set survivors  [lsort -unique $survivors]
set clock_nets [lsort -unique $clock_nets]
foreach net_name [concat $survivors $clock_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ==================================================================
# Detailed route, antennas and fill
# ==================================================================

detailed_route -top_routing_layer $top_signal_layer -output_drc $reports/eco_drc.rpt -verbose 1

proc antenna_count {file_name} {
    utl::teeStringBegin
    check_antennas -report_file $file_name
    set text [utl::teeStringEnd]
    set count 0
    regexp {(\d+) nets? violated} $text -> count
    regexp {Found (\d+) net violations} $text -> count
    return $count
}

set antenna_nets [antenna_count $reports/eco_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= $eco_antenna_rounds} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin_pct
    detailed_route -top_routing_layer $top_signal_layer -output_drc $reports/eco_drc.rpt -verbose 1
    set antenna_nets [antenna_count $reports/eco_antennas.rpt]
}

filler_placement $fill_cells
global_connect
check_placement -verbose

set drc_count 0
if {[file exists $reports/eco_drc.rpt]} {
    set report [open $reports/eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}

# ==================================================================
# Record
# ==================================================================

set summary [open $reports/eco.txt w]
puts $summary [format "hold_buffers_removed %d" [llength $removed]]
puts $summary [format "registers_advanced   %d" [llength $advanced]]
puts $summary [format "nets_rerouted        %d" [expr {[llength $survivors] + [llength $clock_nets]}]]
puts $summary [format "before_setup_ns      %.3f  (scan_en free)" $before_setup]
puts $summary [format "before_hold_ns       %.3f" $before_hold]
puts $summary [format "router_violations    %d" $drc_count]
puts $summary [format "antenna_nets         %d" $antenna_nets]
puts $summary ""
puts $summary [join $clock_log \n]
puts $summary ""
puts $summary [join $log \n]
close $summary

write_db  $results/eco.odb
write_def $results/eco.def

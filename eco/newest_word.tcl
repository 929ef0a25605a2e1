# ------------------------------------------------------------------
# newest_word.tcl: metal-only ECO, spare correction word kept
# ------------------------------------------------------------------

# The spare entry's load condition loses its term ~spare_valid. In the
# mapped netlist that condition is one AOI21,
#     load = !((spare_valid & ~corr_ready) | B1),
#     B1   = !(corr_valid & (spare_valid | ~corr_ready)),
# so moving its A2 pin from ~corr_ready onto ~spare_valid makes the AND
# term zero in every state and leaves load = !B1, which is the patched
# condition pop ? spare_valid : corr_valid. Both nets exist already, and
# no cell is added, removed or moved.

source [file join [file dirname [info script]] .. flow setup.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# ==================================================================
# Queries
# ==================================================================

proc instances_matching {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc only_one {items what} {
    if {[llength $items] != 1} {
        error "expected one $what, found [llength $items]"
    }
    return [lindex $items 0]
}

proc master_of {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

proc pin_name {iterm} {
    return [[$iterm getMTerm] getName]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    return [only_one $drivers "driver of [$net getName]"]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ==================================================================
# The spare entry's load condition
# ==================================================================

set spare_flop  [only_one [instances_matching {u_correction_loops.spare_valid$*}] "spare_valid register"]
set valid_flop  [only_one [instances_matching {u_correction_loops.corr_valid$*}] "corr_valid register"]
set spare_net   [net_of $spare_flop Q]
set valid_net   [net_of $valid_flop Q]

# ~spare_valid, from an inverter that the flop already drives
set inverters {}
foreach iterm [loads_of $spare_net] {
    if {[string match sg13g2_inv_* [master_of $iterm]]} {
        lappend inverters [$iterm getInst]
    }
}
set spare_inverter [only_one $inverters "inverter of spare_valid"]
set spare_low_net  [net_of $spare_inverter Y]

# The AOI21 with spare_valid on A1
set aoi_gates {}
foreach iterm [loads_of $spare_net] {
    if {[string match sg13g2_a21oi_* [master_of $iterm]] && [pin_name $iterm] eq "A1"} {
        lappend aoi_gates [$iterm getInst]
    }
}
set load_gate [only_one $aoi_gates "AOI21 with spare_valid on A1"]
set ready_low_net [net_of $load_gate A2]
set other_net     [net_of $load_gate B1]

# A2 must be ~corr_ready: an inverter of the corr_ready port's buffer
set ready_inverter [[driver_of $ready_low_net] getInst]
set ready_buffer   [[driver_of [net_of $ready_inverter A]] getInst]
if {![string match sg13g2_inv_* [[$ready_inverter getMaster] getName]] ||
    [[net_of $ready_buffer A] getName] ne "corr_ready"} {
    error "[$load_gate getName]/A2 is not the inverted corr_ready port"
}

# B1 must be !(corr_valid & (spare_valid | ~corr_ready)), an OAI21
set other_gate [[driver_of $other_net] getInst]
if {![string match sg13g2_o21ai_* [[$other_gate getMaster] getName]] ||
    [[net_of $other_gate A1] getName] ne [$spare_net getName] ||
    [[net_of $other_gate A2] getName] ne [$ready_low_net getName] ||
    [[net_of $other_gate B1] getName] ne [$valid_net getName]} {
    error "[$load_gate getName]/B1 is not !(corr_valid & (spare_valid | ~corr_ready))"
}

# ==================================================================
# Rewire
# ==================================================================

global_route -start_incremental

set moved_pin [$load_gate findITerm A2]
$moved_pin disconnect
$moved_pin connect $spare_low_net

# A cell left without a load would need its inputs tied off
if {[llength [loads_of $ready_low_net]] == 0} {
    error "[$ready_inverter getName] is left without a load"
}

set changed_nets [list $ready_low_net $spare_low_net]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/newest_word_congestion.rpt

# ==================================================================
# Detailed route and checks
# ==================================================================

detailed_route -top_routing_layer $top_signal_layer -output_drc $reports/newest_word_drc.rpt -verbose 1

utl::teeStringBegin
check_antennas -report_file $reports/newest_word_antennas.rpt
set antenna_log [utl::teeStringEnd]
set antenna_nets 0
regexp {(\d+) nets? violated} $antenna_log -> antenna_nets
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets

set drc_count 0
if {[file exists $reports/newest_word_drc.rpt]} {
    set report [open $reports/newest_word_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
global_connect

# ==================================================================
# Record
# ==================================================================

set summary [open $reports/newest_word.txt w]
puts $summary [format "pin_moved           %s/A2" [$load_gate getName]]
puts $summary [format "from_net            %s (driver %s)" [$ready_low_net getName] [$ready_inverter getName]]
puts $summary [format "to_net              %s (driver %s)" [$spare_low_net getName] [$spare_inverter getName]]
puts $summary [format "nets_rerouted       %d" [llength $changed_nets]]
puts $summary [format "router_violations   %d" $drc_count]
puts $summary [format "antenna_nets        %d" $antenna_nets]
close $summary

write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cell] $results/final.v

# ------------------------------------------------------------------
# route.tcl: global route, antennas, detailed route and fill
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] endpoints.tcl]

set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

set_propagated_clock [all_clocks]

# ==================================================================
# Global route
# ==================================================================

# Metal2 carries most pin access, so it gives up the most capacity
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# ==================================================================
# Repair on global routes
# ==================================================================

estimate_parasitics -global_routing
puts [format "global route: setup %.3f ns slow, hold %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

global_route -start_incremental
set_max_transition $repair_max_slew_ns [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion.rpt

estimate_parasitics -global_routing
puts [format "global route repaired: setup %.3f ns slow, hold %.3f ns fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# What the last repair saw, for the correlation with sign-off
write_endpoint_slack $reports/route_repaired.endpoints.tsv

# ==================================================================
# Antennas
# ==================================================================

repair_antennas $antenna_diode -ratio_margin $antenna_margin_pct

# ==================================================================
# Decoupling capacitance
# ==================================================================

source [file join [file dirname [info script]] decap.tcl]
global_connect
check_placement -verbose

# ==================================================================
# Detailed route
# ==================================================================

detailed_route -top_routing_layer $top_signal_layer -output_drc $reports/route_drc.rpt -verbose 1

# ==================================================================
# Fill
# ==================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

# ==================================================================
# Checks
# ==================================================================

utl::teeStringBegin
check_antennas -report_file $reports/route_antennas.rpt
set antenna_log [utl::teeStringEnd]

utl::teeStringBegin
report_design_area
set area_log [utl::teeStringEnd]

set drc_count 0
if {[file exists $reports/route_drc.rpt]} {
    set report [open $reports/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
set antenna_nets 0
regexp {(\d+) nets? violated} $antenna_log -> antenna_nets
regexp {Found (\d+) net violations} $antenna_log -> antenna_nets

set summary [open $reports/route.txt w]
puts $summary [format "router_violations   %d" $drc_count]
puts $summary [format "antenna_nets        %d" $antenna_nets]
puts $summary [string trim $area_log]
close $summary

write_db  $results/route.odb
write_def $results/route.def

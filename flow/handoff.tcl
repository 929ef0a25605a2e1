# ------------------------------------------------------------------
# handoff.tcl: abstract, timing and parasitic views for the chip
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams       {RM_IHPSG13_1P_256x64_c2_bm_bist
                 RM_IHPSG13_1P_256x48_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist}
set handoff     $::env(FLOW_HANDOFF)

# ==================================================================
# Nominal parasitics
# ==================================================================

# OpenROAD extracts from the DEF with the rules and engine of sign-off.
# The router's own extraction differs from it net by net, and gave the
# fft_ready output path more slack than the sign-off parasitics do.
if {[info exists ::env(FLOW_EXTRACT)]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        set lef $platform/lef/$sram.lef
        if {![file exists $lef]} {
            set lef $sram_folder/lef/$sram.lef
        }
        read_lef $lef
    }
    read_def $::env(FLOW_INPUT_DEF)

    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/$rc_rules_file
    write_spef $::env(FLOW_SPEF)
    exit
}

# ==================================================================
# Abstract and netlist
# ==================================================================

# A session without a corner writes the views that timing does not touch
if {![info exists ::env(FLOW_CORNER)]} {
    read_db $::env(FLOW_INPUT_DB)
    write_abstract_lef -bloat_occupied_layers $handoff/$design_name.lef
    write_verilog -remove_cells [concat $fill_cells $decap_cell] $handoff/$design_name.v
    exit
}

# ==================================================================
# Timing views of one corner
# ==================================================================

# Only this corner is loaded. With several, the timing model takes the
# slow corner's clock-to-output into the fast view too.
set corner $::env(FLOW_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

define_corners $corner
read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty -corner $corner $sram_folder/lib/${sram}_$sram_corner.lib
}

read_db $::env(FLOW_INPUT_DB)

# Constraints without the inputs' driving cell
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free, as in the flow, so that the model carries its
# setup and hold like every other input. scan_mode stays at 0, because
# freeing it reroutes rst_n to every register's reset.
unset_case_analysis [get_ports scan_en]

# ==================================================================
# Parasitics of the corner
# ==================================================================

# The extraction is nominal. The corner's SPEF carries the sign-off's
# capacitance factor of the corner in its capacitance unit, which SPEF
# readers apply to every value in the file. Resistance stays nominal,
# as in sign-off.
set capacitance_scale [dict get $wire_capacitance_scale $corner]
set spef $handoff/${design_name}_$corner.spef

set channel [open $::env(FLOW_NOMINAL_SPEF) r]
set text [read $channel]
close $channel
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale PF" text]} {
    error "$::env(FLOW_NOMINAL_SPEF): no line *C_UNIT 1 PF to scale"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text

read_spef -corner $corner $spef

# Slack in the log, to compare with the final reports
puts [format "setup_wns_ns %.3f" [worst_slack -max -corner $corner]]
puts [format "hold_wns_ns  %.3f" [worst_slack -min -corner $corner]]

set model $handoff/${design_name}_$corner.lib
write_timing_model -corner $corner -library_name ${design_name}_$corner $model

# ==================================================================
# Guard band
# ==================================================================

# The model is written by the router's timer and sign-off times with
# another, and the two differ by a few ps at some ports (up to 9 ps of
# hold at the FFT inputs of the rebuilt layout, where 5 ps fell short).
# The slow model's setup and late clock-to-output and the fast model's
# hold and early clock-to-output are moved by the guard against the chip,
# so that neither model is faster, or gives more hold, than sign-off.
set guard_ns 0.015
set guarded [dict get {
    slow {setup_rising {rise_constraint fall_constraint} late {cell_rise cell_fall}}
    fast {hold_rising {rise_constraint fall_constraint} early {cell_rise cell_fall}}
} $corner]

set channel [open $model r]
set lines [split [read $channel] \n]
close $channel

set output {}
set timing_type ""
set early 0
set table ""
set moved_lines {checks 0 delays 0}
foreach line $lines {
    if {[regexp {^\s*timing\(\) \{} $line]} {
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> timing_type]} {
    } elseif {[regexp {^\s*sdf_cond : } $line]} {
        set early 1
    } elseif {[regexp {^\s*(\w+)\([^)]*\) \{} $line -> table]} {
    } elseif {[regexp {^\s*\}} $line]} {
        set table ""
    } elseif {[regexp {^\s*(values\(|")} $line]} {
        set offset 0.0
        if {$timing_type eq [lindex $guarded 0] && $table in [lindex $guarded 1]} {
            set offset $guard_ns
            dict incr moved_lines checks
        } elseif {$timing_type eq "rising_edge" && $table in [lindex $guarded 3]
                  && $early == ([lindex $guarded 2] eq "early")} {
            set offset [expr {$corner eq "slow" ? $guard_ns : -$guard_ns}]
            dict incr moved_lines delays
        }
        if {$offset != 0.0} {
            set moved ""
            set start 0
            foreach {whole fraction exponent} [regexp -all -inline -indices -- {-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?} $line] {
                lassign $whole first last
                append moved [string range $line $start [expr {$first - 1}]]
                append moved [format %.5f [expr {[string range $line $first $last] + $offset}]]
                set start [expr {$last + 1}]
            }
            set line $moved[string range $line $start end]
        }
    }
    lappend output $line
}

# A model whose tables were not found would go out unguarded
dict for {kind count} $moved_lines {
    if {$count == 0} {
        error "$model: no $kind found to move by the guard"
    }
}
puts "guard: [dict get $moved_lines checks] check and [dict get $moved_lines delays] delay table lines moved"

set note [dict get {slow "setup and late clock-to-output" fast "hold and early clock-to-output"} $corner]
set output [linsert $output 2 "  /* $note moved by $guard_ns ns against the chip */"]
set channel [open $model w]
puts -nonewline $channel [join $output \n]
close $channel

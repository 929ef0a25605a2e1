# ------------------------------------------------------------------
# setup.tcl: views, design and constraints for one stage
# ------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The flow takes the views that sign-off reads: the platform's technology,
# cells and Liberty, and each SRAM's LEF from the platform where it has
# one. SRAM timing comes from the kit, whose read-data capacitance limit
# of 0.064 pF the platform's copies misstate as 6.4e-14 pF.
set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams       {RM_IHPSG13_1P_256x64_c2_bm_bist
                 RM_IHPSG13_1P_256x48_c2_bm_bist
                 RM_IHPSG13_1P_256x32_c2_bm_bist}

# ==================================================================
# Timing views
# ==================================================================

define_corners {*}$corner_names
foreach {corner cell_corner sram_corner} {
    slow slow_1p08V_125C slow_1p08V_125C
    fast fast_1p32V_m40C fast_1p32V_m55C
    typ  typ_1p20V_25C   typ_1p20V_25C
} {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_folder/lib/${sram}_$sram_corner.lib
    }
}

# ==================================================================
# Design
# ==================================================================

# A stage starts from the database of the one before, or from the
# synthesized netlist and the physical views.
if {[info exists ::env(FLOW_INPUT_DB)]} {
    read_db $::env(FLOW_INPUT_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        set lef $platform/lef/$sram.lef
        if {![file exists $lef]} {
            set lef $sram_folder/lef/$sram.lef
        }
        read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_name
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Signals stay on Metal5 and below; TopMetal1 carries the grid alone.
# A netlist has no tracks yet, so the floorplan sets this after them.
if {[info exists ::env(FLOW_INPUT_DB)]} {
    set_routing_layers -signal $signal_layers
}

# ==================================================================
# Constraints and parasitics
# ==================================================================

# Reports read a mode's constraints as they stand. The flow leaves
# scan_en free, so that repair gives it a buffer tree and shift paths
# are timed; each sign-off mode holds it by case analysis.
if {[info exists ::env(FLOW_MODE_SDC)]} {
    set sdc_file $::env(FLOW_MODE_SDC)
} else {
    set sdc_file $flow_mode_sdc
}
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {![info exists ::env(FLOW_MODE_SDC)]} {
    unset_case_analysis [get_ports scan_en]
}

# A constraint that names nothing stops the stage
if {[regexp {WARNING STA-[0-9]+[^\n]*} $sdc_messages message]} {
    error "$sdc_file: $message"
}

source [file join [file dirname [info script]] parasitics.tcl]
set_dont_use $dont_use_cells

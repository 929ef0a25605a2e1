# ------------------------------------------------------------------
# decap_loads.tcl: output load and place of every instance
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ==================================================================
# Typical corner, sign-off's parasitics
# ==================================================================

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach bits {64 48 32} {
    read_liberty $sram_folder/lib/RM_IHPSG13_1P_256x${bits}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(DECAP_DB)
read_sdc $::env(DECAP_SDC)
read_spef $::env(DECAP_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene  [sta::cmd_scene]

# ==================================================================
# Clock root buffers
# ==================================================================

# Buffers within the first levels below the clock port
set roots {}
set frontier [list [get_nets clk]]
for {set depth 1} {$depth <= $clock_root_depth} {incr depth} {
    set next {}
    foreach net $frontier {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                lappend roots [get_full_name $cell]
                lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    set frontier $next
}
if {[llength $roots] == 0} {
    error "no clock buffer below the port clk"
}

# ==================================================================
# Loads
# ==================================================================

set table [open $::env(DECAP_OUT) w]
puts $table [join {instance master x_um y_um output_load_ff clock_root} \t]
# The database escapes brackets in names; the timer and the power
# report do not
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set load 0.0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [sta::find_net [[$iterm getNet] getName]]
            set load [expr {$load + [$net capacitance $scene max]}]
        }
    }
    lassign [$inst getLocation] x y
    puts $table [join [list $name [[$inst getMaster] getName] \
        [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] \
        [format %.4f [expr {$load * 1e15}]] [expr {$name in $roots}]] \t]
}
close $table
puts "decap loads: [llength $roots] clock root buffers within $clock_root_depth levels"

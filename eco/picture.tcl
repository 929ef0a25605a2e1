# ------------------------------------------------------------------
# picture.tcl: the ECO's rewired nets, marked on the layout
# ------------------------------------------------------------------

set platform    $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach bits {64 48 32} {
    set lef $platform/lef/RM_IHPSG13_1P_256x${bits}_c2_bm_bist.lef
    if {![file exists $lef]} {
        set lef $sram_folder/lef/RM_IHPSG13_1P_256x${bits}_c2_bm_bist.lef
    }
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Box round the cells of the marked nets
set nets {}
set left  1e12
set lower 1e12
set right -1e12
set upper -1e12
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(PICTURE_DEF)"
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set left  [expr {min($left, [$box xMin])}]
        set lower [expr {min($lower, [$box yMin])}]
        set right [expr {max($right, [$box xMax])}]
        set upper [expr {max($upper, [$box yMax])}]
    }
}
set margin [expr {$::env(PICTURE_MARGIN_UM) * $dbu}]
set area [list [expr {($left - $margin) / $dbu}] [expr {($lower - $margin) / $dbu}] \
               [expr {($right + $margin) / $dbu}] [expr {($upper + $margin) / $dbu}]]

# Each net in a highlight group of its own. Highlights need the GUI,
# which runs offscreen here and stays open until the script exits.
set group 0
foreach net $nets {
    select -type Net -name [$net getName] -highlight $group
    incr group
}
gui::clear_selections

# In the detail only the marked nets' wires show, over the cells
set hidden {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
set wires  {-display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false}}
save_image -width $::env(PICTURE_WIDTH) -area $area {*}$hidden {*}$wires $::env(PICTURE_PNG)
exit

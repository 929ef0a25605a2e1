# ------------------------------------------------------------------
# finish.tcl: final database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set results $::env(FLOW_RESULTS)

# The DEF is written before any extraction, which drops the router's
# patches from the database.
global_connect

# ==================================================================
# Metal fill
# ==================================================================

# The fill rules of settings.tcl, written as rules files in the results
# folder: the density fill's for the layers with sides, and one of the
# channel fill's for each layer with channels
proc json_list {values} {
    return "\[[join $values {, }]\]"
}
set grid_entries    {}
set channel_entries {}
foreach {layer rule} $metal_fill {
    set common [format {"layer": %d, "datatype": %d, "name": "%s", "space_to_outline": %s, "space_to_fill": %s, "space_to_non_fill": %s} \
        [dict get $rule gds] $metal_fill_datatype $layer [dict get $rule outline_space] \
        [dict get $rule fill_space] [dict get $rule metal_space]]
    if {[dict exists $rule channel]} {
        set channel [dict get $rule channel]
        set entry [format {  "%s": {%s, "min_side": %s, "max_side": %s, "step": %s, "direction": "%s", "space_to_clock": %s}} \
            $layer $common [dict get $channel min] [dict get $channel max] [dict get $channel step] \
            [dict get $channel direction] [dict get $channel clock_space]]
        lappend channel_entries $entry
        set handle [open $results/channel_fill_$layer.json w]
        puts $handle "{\"layers\": {\n$entry\n}}"
        close $handle
    } else {
        set sides [json_list [dict get $rule sides]]
        lappend grid_entries [format {  "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
    "non-opc": {"datatype": %d, "width": %s, "height": %s, "space_to_fill": %s, "space_to_non_fill": %s}}} \
            $layer [dict get $rule gds] $layer [dict get $rule outline_space] $metal_fill_datatype \
            $sides $sides [dict get $rule fill_space] [dict get $rule metal_space]]
    }
}
set rules [open $results/metal_fill.json w]
puts $rules "{\"layers\": {"
puts $rules [join $grid_entries ",\n"]
puts $rules "}}"
close $rules

# Channels: the routed layout without fill is merged with the cells'
# layouts, as for the GDS, and each channel layer is filled from it in a
# process of its own, side by side. A process that fails stops the flow.
if {[llength $channel_entries] > 0} {
    set prefill $results/prefill
    write_def $prefill.def
    exec klayout -zz -r $::env(FLOW_MERGE_SCRIPT) -rd def=$prefill.def -rd gds=$prefill.gds \
        -rd tech=$::env(FLOW_GDS_TECH) -rd map=$::env(FLOW_GDS_MAP) -rd top=$design_name \
        -rd lefs=$::env(FLOW_GDS_LEFS) -rd cells=$::env(FLOW_CELL_GDS) >@ stdout 2>@ stderr

    # The clock tree's trunk: clock nets with no register or clock gate
    # among their loads. Their wires on each channel layer go to the fill.
    set trunk {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            lappend trunk $net
        }
    }
    set shape [odb::new_dbShape]
    set walker [odb::new_dbWireShapeItr]
    set keepout_files {}
    foreach {layer rule} $metal_fill {
        if {[dict exists $rule channel]} {
            dict set keepout_files $layer [open $results/channel_keepout_$layer.txt w]
        }
    }
    set kept 0
    foreach net $trunk {
        odb::dbWireShapeItr_begin $walker [$net getWire]
        while {[odb::dbWireShapeItr_next $walker $shape]} {
            if {[$shape isVia]} {
                continue
            }
            set name [[$shape getTechLayer] getName]
            if {[dict exists $keepout_files $name]} {
                puts [dict get $keepout_files $name] "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                incr kept
            }
        }
    }
    dict for {layer handle} $keepout_files {
        close $handle
    }
    puts "channel fill: [llength $trunk] clock trunk nets, $kept wire shapes on the channel layers"

    set pipes {}
    foreach {layer rule} $metal_fill {
        if {![dict exists $rule channel]} {
            continue
        }
        lappend pipes $layer [open "|klayout -zz -r [file join [file dirname [info script]] channel_fill.py] \
            -rd gds=$prefill.gds -rd rules=$results/channel_fill_$layer.json \
            -rd keepout=$results/channel_keepout_$layer.txt \
            -rd out=$results/channel_fill_$layer.txt 2>@1" r]
    }
    foreach {layer pipe} $pipes {
        puts -nonewline [read $pipe]
        close $pipe
    }
    set tech [[ord::get_db] getTech]
    foreach {layer pipe} $pipes {
        set handle [open $results/channel_fill_$layer.txt]
        set added 0
        while {[gets $handle line] >= 0} {
            lassign $line name x1 y1 x2 y2
            if {$name ne $layer} {
                error "channel fill: $name in the rectangles of $layer"
            }
            odb::dbFill_create $block 0 0 [$tech findLayer $layer] $x1 $y1 $x2 $y2
            incr added
        }
        close $handle
        puts "channel fill: $layer $added rectangles"
    }
    file delete $prefill.def $prefill.gds
}

if {[llength $grid_entries] > 0} {
    density_fill -rules $results/metal_fill.json
}

# Count the shapes of each layer; a layer of the rules without fill, or
# fill on a layer that the rules leave out, stops the flow
set fill_counts [dict create]
foreach fill [$block getFills] {
    dict incr fill_counts [[$fill getTechLayer] getName]
}
foreach {layer rule} $metal_fill {
    if {![dict exists $fill_counts $layer]} {
        error "metal fill: no shape on $layer"
    }
}
foreach layer [dict keys $fill_counts] {
    if {![dict exists $metal_fill $layer]} {
        error "metal fill: [dict get $fill_counts $layer] shapes on $layer, which the rules leave out"
    }
}
dict for {layer count} $fill_counts {
    puts [format "metal fill: %-10s %6d shapes" $layer $count]
}

write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cell] $results/final.v

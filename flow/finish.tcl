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

# The fill rules of settings.tcl, written as the density fill's rules
# file in the results folder
proc json_list {values} {
    return "\[[join $values {, }]\]"
}
set rules_file $results/metal_fill.json
set rules [open $rules_file w]
puts $rules "{\"layers\": {"
set entries {}
foreach {layer rule} $metal_fill {
    set sides [json_list [dict get $rule sides]]
    lappend entries [format {  "%s": {"layer": %d, "datatype": 0, "name": "%s", "space_to_outline": %s,
    "non-opc": {"datatype": %d, "width": %s, "height": %s, "space_to_fill": %s, "space_to_non_fill": %s}}} \
        $layer [dict get $rule gds] $layer [dict get $rule outline_space] $metal_fill_datatype \
        $sides $sides [dict get $rule fill_space] [dict get $rule metal_space]]
}
puts $rules [join $entries ",\n"]
puts $rules "}}"
close $rules

density_fill -rules $rules_file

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

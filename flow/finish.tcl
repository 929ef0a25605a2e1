# ------------------------------------------------------------------
# finish.tcl: final database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set results $::env(FLOW_RESULTS)

# The DEF is written before any extraction, which drops the router's
# patches from the database.
global_connect

write_db      $results/final.odb
write_def     $results/final.def
write_verilog -remove_cells [concat $fill_cells $decap_cell] $results/final.v

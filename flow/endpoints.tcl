# ------------------------------------------------------------------
# endpoints.tcl: worst slack of every endpoint, for correlation
# ------------------------------------------------------------------

# Setup at the slow corner, hold at the fast and the slow corner. The
# last row of each section gives its count, so that a cut file is seen.
proc write_endpoint_slack {file_name} {
    set endpoints [open $file_name w]
    puts $endpoints [join {side corner check endpoint slack_ns startpoint} \t]
    foreach {side corner} {max slow min fast min slow} {
        set count 0
        foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                              -endpoint_path_count 1 -unique_paths_to_endpoint] {
            puts $endpoints [join [list $side $corner [$path_end check_role] [get_full_name [$path_end pin]] \
                [format %.6f [expr {[$path_end slack] * 1e9}]] [get_full_name [$path_end startpoint]]] \t]
            incr count
        }
        puts $endpoints [join [list count $corner $side $count] \t]
    }
    close $endpoints
}

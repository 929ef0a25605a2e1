# ------------------------------------------------------------------
# decap.tcl: decap cells in free sites beside chosen units
# ------------------------------------------------------------------

set decap_master [[ord::get_db] findMaster $decap_cell]
if {$decap_master eq "NULL"} {
    error "no master $decap_cell"
}
set decap_width [$decap_master getWidth]
set site_step   [[[lindex [$block getRows] 0] getSite] getWidth]

# ==================================================================
# Free stretches of the rows
# ==================================================================

# Rows cut by a macro leave several segments at one height
set row_extent {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_extent [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set row_height [expr {[lindex [dict get $row_extent [lindex [dict keys $row_extent] 0]] 0 3] \
                      - [lindex [dict keys $row_extent] 0]}]

proc occupy {xl yl xh yh} {
    global occupied row_extent row_height
    for {set y [expr {$yl - ($yl % $row_height)}]} {$y < $yh} {incr y $row_height} {
        if {[dict exists $row_extent $y]} {
            dict lappend occupied $y [list $xl $xh]
        }
    }
}

set occupied {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# A decap cell inside a fence joins the fence's group, and none may
# straddle a fence edge, so each edge ends the gaps it crosses
set fences {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
        occupy [$box xMin] [$box yMin] [$box xMin] [$box yMax]
        occupy [$box xMax] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ==================================================================
# Places beside each unit
# ==================================================================

# A unit's box spans its cells from the 2nd to the 98th percentile of
# their places, so that a stray buffer does not widen it, and reaches
# beyond them on every side. The clock root's buffers stand apart, so
# each takes a square of its own.
proc unit_boxes {pattern} {
    global block dbu clock_root_depth decap_reach_um
    set reach [expr {round($decap_reach_um * $dbu)}]
    set boxes {}
    if {$pattern eq "clock_root"} {
        set nets [list [[$block findBTerm clk] getNet]]
        for {set depth 1} {$depth <= $clock_root_depth} {incr depth} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                        lassign [$inst getLocation] x y
                        lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] \
                                            [expr {$x + $reach}] [expr {$y + $reach}]]
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set nets $next
        }
        return $boxes
    }
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] == 0} {
        error "no instance matches $pattern"
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set low  [expr {int(0.02 * ([llength $xs] - 1))}]
    set high [expr {int(0.98 * ([llength $xs] - 1))}]
    return [list [list [expr {[lindex $xs $low] - $reach}] [expr {[lindex $ys $low] - $reach}] \
                       [expr {[lindex $xs $high] + $reach}] [expr {[lindex $ys $high] + $reach}]]]
}

# Every gap in a box that holds a whole decap cell, in row order
proc free_slots {box} {
    global occupied row_extent decap_width site_step
    lassign $box bx1 by1 bx2 by2
    set slots {}
    foreach y [lsort -integer [dict keys $row_extent]] {
        if {$y < $by1 || $y >= $by2} {
            continue
        }
        set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
        foreach segment [lsort -integer -index 0 [dict get $row_extent $y]] {
            lassign $segment row_x1 row_x2 orient
            set x $row_x1
            foreach span [concat $taken [list [list $row_x2 $row_x2]]] {
                lassign $span xl xh
                set start [expr {max($x, $bx1)}]
                set start [expr {$row_x1 + (($start - $row_x1 + $site_step - 1) / $site_step) * $site_step}]
                set stop  [expr {min($xl, $bx2, $row_x2)}]
                while {$start + $decap_width <= $stop} {
                    lappend slots [list $start $y $orient]
                    incr start $decap_width
                }
                set x [expr {max($x, $xh)}]
            }
        }
    }
    return $slots
}

# ==================================================================
# Placement
# ==================================================================

set decap_index 0
set decap_total 0
foreach {unit pattern count} $decap_units {
    set boxes [unit_boxes $pattern]
    set placed 0
    set left [llength $boxes]

    # A box that lacks room passes the rest of its share on
    foreach box $boxes {
        set share [expr {int(ceil(double($count - $placed) / $left))}]
        incr left -1
        set slots [free_slots $box]
        set wanted [expr {min($share, $count - $placed, [llength $slots])}]
        for {set i 0} {$i < $wanted} {incr i} {
            lassign [lindex $slots [expr {int($i * [llength $slots] / double($wanted))}]] x y orient
            set inst [odb::dbInst_create $block $decap_master DECAP_$decap_index]
            incr decap_index
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            occupy $x $y [expr {$x + $decap_width}] [expr {$y + 1}]
            foreach fence $fences {
                lassign $fence fx1 fy1 fx2 fy2 group
                if {$x >= $fx1 && $x < $fx2 && $y >= $fy1 && $y < $fy2} {
                    $group addInst $inst
                    break
                }
            }
            incr placed
        }
    }
    incr decap_total $placed
    puts [format "decap: %-20s %5d of %5d cells placed in %d box(es)" $unit $placed $count [llength $boxes]]
}
puts [format "decap: %d cells, %.1f pF" $decap_total [expr {$decap_total * $decap_capacitance_ff / 1000.0}]]

# =============================================================================
# g833_swaps.tcl - threshold swaps by shared failing paths, for the 833 MHz grade
# =============================================================================

# Sourced by the grade's rounds. The cells are found by query from the timing
# of the session: the worst path to each endpoint under the margin is traced,
# the cells of its data part are counted over all those paths, and the cells
# that the most endpoints share are swapped to SLVT first, in steps, with the
# timing updated after each step.

# The SLVT twin of a cell's master, or "" where there is none or it is SLVT
proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} {
        return ""
    }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Failing endpoints under the margin (ps) and the data cells of their worst
# paths, as {endpoints {cell count ...}}
proc shared_cells {margin_ps} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $margin_ps]
    set shared [dict create]
    foreach end $ends {
        set seen [dict create]
        foreach pin [[$end path] pins] {
            if {[sta::is_clock $pin]} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {![llength $cell]} continue
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            dict incr shared $name
        }
    }
    return [list [llength $ends] $shared]
}

# Swaps to SLVT, at most step cells a step and max_cells in all, the cells
# shared by the most endpoints under the margin first (ties by name); stops
# when no endpoint is under the margin or no cell can be swapped. Returns the
# names of the swapped cells.
proc swap_shared {margin_ps step max_cells {report ""}} {
    set swapped {}
    set iteration 0
    while {[llength $swapped] < $max_cells} {
        incr iteration
        lassign [shared_cells $margin_ps] endpoints shared
        set line [format "swap step %2d: %5d endpoints under %s ps, WNS %s ps, TNS %s ps, %d cells swapped" \
            $iteration $endpoints $margin_ps [ps [sta::worst_slack_cmd max]] \
            [ps [sta::total_negative_slack_cmd max]] [llength $swapped]]
        puts $line
        if {$report ne ""} {
            puts $report $line
        }
        if {!$endpoints} {
            break
        }
        set ranked {}
        dict for {name count} $shared {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            set twin [slvt_twin [[$inst getMaster] getName]]
            if {$twin eq ""} continue
            lappend ranked [list $count $name $inst $twin]
        }
        if {![llength $ranked]} {
            break
        }
        set ranked [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $ranked]]
        set room [expr {min($step, $max_cells - [llength $swapped])}]
        foreach entry [lrange $ranked 0 [expr {$room - 1}]] {
            lassign $entry count name inst twin
            $inst swapMaster [[ord::get_db] findMaster $twin]
            lappend swapped $name
        }
    }
    return $swapped
}

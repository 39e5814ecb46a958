# =============================================================================
# mirror.tcl - mirroring of placed cells in a fixed order
# =============================================================================

# The tool's optimize_mirroring collects its nets in a map keyed by object
# address and sorts them by length with an unstable sort, so nets of equal
# length are visited in an order that changes from one run to the next, and
# with it the cells that it mirrors. Three runs of the tree stage from one
# 3_place.odb mirrored 19,749, 19,750 and 19,750 cells, and their databases
# differed in one hold buffer's orientation; every later stage then differed.
#
# mirror_cells makes the same kind of pass in an order that depends on the
# design alone: signal nets by half-perimeter of their pins, longest first,
# then by name; on each, the movable cells with a pin on the edge of the
# net's box, in pin order, each cell once. A cell is mirrored about its
# vertical axis when that shortens the summed half-perimeter of its nets,
# and left as it is otherwise (the tool also mirrors on a tie).

# Half-perimeter of a net's pins, in database units
proc net_hpwl {net} {
    set box [$net getTermBBox]
    if {[$box xMax] < [$box xMin]} {
        return 0
    }
    return [expr {[$box dx] + [$box dy]}]
}

proc mirror_about_y {orient} {
    return [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
}

# Nets with more pins than max_pins (the clock trees, resets) are left out,
# as the tool leaves them out; returns the number of cells mirrored
proc mirror_cells {block {max_pins 100}} {
    set start [clock milliseconds]

    # Nets taken, with their half-perimeter
    set hpwl [dict create]
    set ranked {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > $max_pins} continue
        set length [net_hpwl $net]
        dict set hpwl [$net getName] $length
        lappend ranked [list $length [$net getName] $net]
    }
    set ranked [lsort -integer -decreasing -index 0 [lsort -dictionary -index 1 $ranked]]

    # Movable cells with a pin on the edge of a net's box
    set seen [dict create]
    set candidates {}
    foreach entry $ranked {
        set net [lindex $entry 2]
        set box [$net getTermBBox]
        set edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        lassign $edges x0 x1 y0 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [[$inst getMaster] getType]]} continue
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            if {$x == $x0 || $x == $x1 || $y == $y0 || $y == $y1} {
                dict set seen $name 1
                lappend candidates $inst
            }
        }
    }

    set mirrored 0
    set before_total 0
    foreach length [dict values $hpwl] {
        incr before_total $length
    }
    set total $before_total
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![dict exists $hpwl [$net getName]]} continue
            if {$net ni $nets} {
                lappend nets $net
            }
        }
        if {![llength $nets]} continue
        set before 0
        foreach net $nets {
            incr before [dict get $hpwl [$net getName]]
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [mirror_about_y $orient]
        set after 0
        set lengths {}
        foreach net $nets {
            set length [net_hpwl $net]
            lappend lengths [$net getName] $length
            incr after $length
        }
        if {$after < $before} {
            dict for {name length} $lengths {
                dict set hpwl $name $length
            }
            incr total [expr {$after - $before}]
            incr mirrored
        } else {
            $inst setLocationOrient $orient
        }
    }

    set microns [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "mirror_cells: %d of %d candidates mirrored, half-perimeter %.1f -> %.1f um, %.1f s" \
        $mirrored [llength $candidates] [expr {$before_total / $microns}] [expr {$total / $microns}] \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $mirrored
}

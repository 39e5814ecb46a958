# =============================================================================
# pins.tcl - pins of each net in a fixed order
# =============================================================================

# The order in which a net lists its cell pins is the order in which they were
# connected. The repair commands connect the loads of a new buffer in an order
# that changes from one run to the next: two runs of the tree stage from one
# 3_place.odb gave databases that differed only in the order of two pins of
# one net, and global routing from them then differed by four vias. Every
# stage therefore puts the pins of each net back in the order of their names
# after its repairs, before the commands that depend on the order (detailed
# placement's mirroring, global and detailed routing) and before it writes
# its database. Only nets out of order are reconnected; since each stage
# starts from a database in order, those are nets that its repairs changed.

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Returns the number of nets put in order
proc order_pins {block} {
    set start [clock milliseconds]
    set reordered 0
    foreach net [$block getNets] {
        set iterms [$net getITerms]
        if {[llength $iterms] < 2} continue
        set names [lmap iterm $iterms {pin_name $iterm}]
        set sorted [lsort $names]
        if {$names eq $sorted} continue
        set by_name [dict create]
        foreach iterm $iterms name $names {
            dict set by_name $name $iterm
        }
        foreach iterm $iterms {
            $iterm disconnect
        }
        # A connected pin goes to the head of the net's list, so the pins are
        # connected last name first
        foreach name [lreverse $sorted] {
            [dict get $by_name $name] connect $net
        }
        set check [lmap iterm [$net getITerms] {pin_name $iterm}]
        if {$check ne $sorted} {
            error "order_pins: [$net getName] lists its pins as $check after reconnection"
        }
        incr reordered
    }
    puts [format "order_pins: %d nets put in order, %.1f s" $reordered \
        [expr {([clock milliseconds] - $start) / 1000.0}]]
    return $reordered
}

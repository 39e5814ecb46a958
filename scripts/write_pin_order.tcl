# =============================================================================
# write_pin_order.tcl - pin order file of a database for integration
# =============================================================================

# PIN_DB=build/tudela_ir/6_final.odb PIN_ORDER=tudela_ir.pins \
#     openroad -no_init -exit scripts/write_pin_order.tcl

foreach name {PIN_DB PIN_ORDER} {
    if {![info exists ::env($name)]} {
        error "write_pin_order: $name is not set"
    }
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} {
    return [format "%.3f" [ord::dbu_to_microns $dbu]]
}

# =============================================================================
# One row a signal pin
# =============================================================================

# Positions run from south to north on the west and east edges, and from
# west to east on the north and south edges, from the die's lower left corner
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        error "write_pin_order: port $name has no pin shape"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        error "write_pin_order: port $name is not on the die edge"
    }
    if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set port $bus
    } else {
        set port $name
        set bit -
    }
    lappend rows [list $edge $position $port $bit $layer [string tolower [$bterm getIoType]]]
}

set rows [lsort -command {apply {{a b} {
    set rank {west 0 north 1 east 2 south 3}
    set order [expr {[dict get $rank [lindex $a 0]] - [dict get $rank [lindex $b 0]]}]
    if {$order == 0} {
        set order [expr {[lindex $a 1] - [lindex $b 1]}]
    }
    return $order
}}} $rows]

# =============================================================================
# Bit order of each bus on each edge
# =============================================================================

set buses [dict create]
foreach row $rows {
    lassign $row edge position port bit layer
    if {$bit eq "-"} continue
    dict lappend buses [list $port $edge] [list $bit $position $layer]
}

set summary {}
dict for {key bits} $buses {
    lassign $key port edge
    set indices [lmap entry $bits {lindex $entry 0}]
    set layers [lsort -unique [lmap entry $bits {lindex $entry 2}]]
    if {$indices eq [lsort -integer -increasing $indices]} {
        set order "increasing"
    } elseif {$indices eq [lsort -integer -decreasing $indices]} {
        set order "decreasing"
    } else {
        set order "unordered"
    }
    lappend summary [format "# %-14s %-6s %4d bits  %-11s %-11s  bit %s at %s to bit %s at %s" $port $edge \
        [llength $bits] [join $layers ,] $order [lindex $indices 0] [um [lindex $bits 0 1]] \
        [lindex $indices end] [um [lindex $bits end 1]]]
}

# =============================================================================
# File
# =============================================================================

file mkdir [file dirname $::env(PIN_ORDER)]
set handle [open $::env(PIN_ORDER) w]
puts $handle "# Pin order of [$block getName], die [um [$die dx]] x [um [$die dy]] um"
puts $handle "# Position in um from the die's lower left corner: along y on the west and"
puts $handle "# east edges, along x on the north and south edges. Bit order of each bus"
puts $handle "# with increasing position:"
puts $handle [join $summary \n]
puts $handle [format "#\n# %-6s %-10s %-6s %-16s %5s %s" edge position layer port bit direction]
foreach row $rows {
    lassign $row edge position port bit layer direction
    puts $handle [format "  %-6s %10s %-6s %-16s %5s %s" $edge [um $position] $layer $port $bit $direction]
}
close $handle
puts "write_pin_order: [llength $rows] pins, [dict size $buses] buses in $::env(PIN_ORDER)"

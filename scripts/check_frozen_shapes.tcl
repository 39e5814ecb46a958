# =============================================================================
# check_frozen_shapes.tcl - macro places and supply shapes against the base
# =============================================================================

# START_DB=build/tudela_ir/6_final.odb FINAL_DB=build/tudela_ir_eco/round_1.odb \
#     openroad -no_init -exit scripts/check_frozen_shapes.tcl

foreach name {START_DB FINAL_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "check_frozen_shapes: no database in $name"
    }
}

# Both databases are held side by side in one session
proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "check_frozen_shapes: $path holds no design"
    }
    return [$chip getBlock]
}

set start_block [open_block $::env(START_DB)]
set final_block [open_block $::env(FINAL_DB)]
set misses {}

proc miss {text} {
    lappend ::misses $text
    puts "MISS  $text"
}

proc pass {text} {
    puts "ok    $text"
}

# =============================================================================
# Macros
# =============================================================================

proc macro_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        dict set places [$inst getName] [list [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

set start_macros [macro_places $start_block]
set final_macros [macro_places $final_block]
set macro_misses [llength $misses]
dict for {name place} $start_macros {
    if {![dict exists $final_macros $name]} {
        miss "macro $name is missing"
    } elseif {[dict get $final_macros $name] ne $place} {
        miss "macro $name: master, x, y, orientation, status [dict get $final_macros $name], base $place"
    }
}
foreach name [dict keys $final_macros] {
    if {![dict exists $start_macros $name]} {
        miss "macro $name is not in the base"
    }
}
if {![dict size $start_macros]} {
    miss "the base holds no macro"
} elseif {[llength $misses] == $macro_misses} {
    pass "[dict size $start_macros] macros with the base's master, place, orientation and status"
}

# =============================================================================
# Supply nets
# =============================================================================

# Every special wire and via of a supply net, and its pin shapes, one line each
proc supply_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layer "via [$via getName]"
            } else {
                set layer [[$sbox getTechLayer] getName]
            }
            lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$sbox getWireShapeType]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list "pin [$bterm getName] [[$box getTechLayer] getName]" \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

proc supply_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return [lsort $names]
}

set start_supplies [supply_nets $start_block]
set final_supplies [supply_nets $final_block]
if {$start_supplies ne $final_supplies} {
    miss "supply nets [join $final_supplies {, }], base [join $start_supplies {, }]"
}
if {![llength $start_supplies]} {
    miss "the base holds no supply net"
}

foreach name $start_supplies {
    set final_net [$final_block findNet $name]
    if {$final_net eq "NULL"} continue
    set start_shapes [supply_shapes [$start_block findNet $name]]
    set final_shapes [supply_shapes $final_net]
    if {$start_shapes eq $final_shapes} {
        pass "$name: [llength $start_shapes] shapes as in the base"
        continue
    }
    set lost {}
    set gained {}
    foreach shape $start_shapes {
        if {[lsearch -sorted -exact $final_shapes $shape] < 0} {
            lappend lost $shape
        }
    }
    foreach shape $final_shapes {
        if {[lsearch -sorted -exact $start_shapes $shape] < 0} {
            lappend gained $shape
        }
    }
    miss "$name: [llength $lost] of [llength $start_shapes] shapes lost, [llength $gained] new"
    foreach shape [lrange $lost 0 4] {
        puts "      lost  $shape"
    }
    foreach shape [lrange $gained 0 4] {
        puts "      new   $shape"
    }
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $misses]} {
    puts "check_frozen_shapes: [llength $misses] misses"
    exit 1
}
puts "check_frozen_shapes: pass"

# =============================================================================
# check_eco_size.tcl - cells that the ECO touched, against the base
# =============================================================================

# START_DB=build/tudela_ir/6_final.odb FINAL_DB=build/tudela_ir_eco/round_1.odb \
#     openroad -no_init -exit scripts/check_eco_size.tcl

# The frozen check of the sign-off command counts a cell that is both resized
# and moved in cells_resized and again in cells_moved, and it gives no count
# of the base's cells, so the 4% limit is judged here. The base's cells are
# counted without fill, taps and macros, as in the finish stage's report, and
# every touched cell once.
set limit_share 0.04

foreach name {START_DB FINAL_DB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "check_eco_size: no database in $name"
    }
}

proc logic_cells {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL"} {
        error "check_eco_size: $path holds no design"
    }
    set cells [dict create]
    foreach inst [[$chip getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $db
    return $cells
}

set start_cells [logic_cells $::env(START_DB)]
set final_cells [logic_cells $::env(FINAL_DB)]

# =============================================================================
# Changes by kind, each cell once
# =============================================================================

set changes [dict create added {} removed {} resized {} moved {}]
dict for {name place} $final_cells {
    if {![dict exists $start_cells $name]} {
        dict lappend changes added $name
        continue
    }
    set start [dict get $start_cells $name]
    if {[lindex $place 0] ne [lindex $start 0]} {
        dict lappend changes resized $name
    } elseif {$place ne $start} {
        dict lappend changes moved $name
    }
}
foreach name [dict keys $start_cells] {
    if {![dict exists $final_cells $name]} {
        dict lappend changes removed $name
    }
}

set base [dict size $start_cells]
set limit [expr {int(floor($limit_share * $base))}]
set touched 0
puts [format "base_cells         %d" $base]
foreach kind {added removed resized moved} {
    set count [llength [dict get $changes $kind]]
    incr touched $count
    puts [format "cells_%-12s %d" $kind $count]
}
puts [format "cells_touched      %d (%.2f%%), limit %d (%.0f%%)" $touched \
    [expr {100.0 * $touched / $base}] $limit [expr {100 * $limit_share}]]

if {!$base} {
    puts "check_eco_size: the base holds no cell"
    exit 1
}
if {$touched > $limit} {
    puts "MISS  $touched cells touched, over the limit of $limit"
    puts "check_eco_size: 1 misses"
    exit 1
}
puts "check_eco_size: pass"

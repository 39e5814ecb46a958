# =============================================================================
# hold_census.tcl - hold buffers of a database by stage and pin
# =============================================================================

# CENSUS_DB=build/tudela_ir/5_route.odb [CENSUS_BEFORE=build/tudela_ir/4_cts.odb] \
#     openroad -no_init -exit scripts/hold_census.tcl
# Counts the hold buffers (named hold*) by the pin that each chain of them
# ends on; with CENSUS_BEFORE, the buffers already there are counted apart.

source flow/settings.tcl

proc hold_buffers {odb} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $odb
    set names {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        if {[string match hold* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

set earlier [dict create]
if {[info exists ::env(CENSUS_BEFORE)]} {
    foreach name [hold_buffers $::env(CENSUS_BEFORE)] {
        dict set earlier $name 1
    }
}

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

# =============================================================================
# Sink pin of each hold buffer
# =============================================================================

# Followed forward through further buffers to the first pin that is not a
# buffer input; a fanout is counted by its first such pin
proc sink_pins {inst} {
    set found {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            lappend found port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match hold* [$load getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                set master [$load getMaster]
                if {[$master isBlock]} {
                    lappend found macro
                } else {
                    lappend found [[$iterm getMTerm] getName]
                }
            }
        }
    }
    return $found
}

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set stage [expr {[dict exists $earlier [$inst getName]] ? "before" : "added"}]
    set pins [lsort -unique [sink_pins $inst]]
    set kind [expr {[llength $pins] == 1 ? [lindex $pins 0] : "mixed"}]
    dict incr counts "$stage $kind"
}

puts [format "%-28s %s" database [file tail $::env(CENSUS_DB)]]
if {[info exists ::env(CENSUS_BEFORE)]} {
    puts [format "%-28s %s" before [file tail $::env(CENSUS_BEFORE)]]
}
puts [format "%-28s %d" hold_buffers $total]
foreach key [lsort [dict keys $counts]] {
    puts [format "%-28s %d" [join $key _] [dict get $counts $key]]
}

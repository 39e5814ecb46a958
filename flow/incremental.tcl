# =============================================================================
# incremental.tcl - repair and reroute on a routed database
# =============================================================================

# Used by the post-route stage and by the ECO rounds. A routed database is
# changed by repair commands between snapshot_design and reroute_changes:
# only new, resized and moved cells are legalized, and only their nets lose
# their wires and are routed again.

source flow/pins.tcl

# Slow and fast corners, the macro's only view in both
proc read_corners {} {
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt $::vt_tags {
            foreach lib [corner_libs $vt $corner] {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $::macro_lib
    }
}

# ASAP7 has one set of extraction rules, so both corners read one SPEF
proc read_extracted {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# Extraction drops the router's patches from the wires in memory, and the
# detailed router then finds breaks and spacing faults all over the layout.
# Ahead of any rerouting, a database is therefore extracted by a session of
# its own; in the session that edits it, only after write_db.
proc extract_in_child {odb spef} {
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef $openroad -no_init -no_splash -exit flow/extract.tcl \
        >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        error "extraction of $odb wrote no $spef"
    }
}

proc extract_and_read {spef} {
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner 1
    }
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_extracted $spef
}

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

proc slack_line {label} {
    set line [format "%-14s" $label]
    foreach corner {SS FF} {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %8s %10s  hold %8s %10s" $corner \
            [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
            [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return $line
}

# =============================================================================
# Snapshots
# =============================================================================

# Master and place of every cell, and the pins of every net
proc snapshot_design {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [net_pins $net]
    }
    return [list $cells $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Cells added, removed, resized and moved since a snapshot
proc cell_changes {block snapshot} {
    set cells [lindex $snapshot 0]
    set changes [dict create added {} removed {} resized {} moved {}]
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $cells $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $cells $name] master x y
        if {[[$inst getMaster] getName] ne $master} {
            dict lappend changes resized $name
        } elseif {[list $x $y] ne [$inst getLocation]} {
            dict lappend changes moved $name
        }
    }
    foreach name [dict keys $cells] {
        if {![dict exists $present $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

# =============================================================================
# Legalization of the changed cells only
# =============================================================================

# Cells unchanged since the snapshot are locked while the detailed placer
# runs, so that only new and resized cells move
proc place_changed {block snapshot} {
    set cells [lindex $snapshot 0]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
        lassign [dict get $cells $name] master
        if {[[$inst getMaster] getName] eq $master} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    order_pins $block
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

# Nets that are new, whose pins changed, or that reach a changed cell
proc changed_nets {block snapshot} {
    set nets [lindex $snapshot 1]
    set changes [cell_changes $block $snapshot]
    set touched [dict create]
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] {
            dict set touched $name 1
        }
    }
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
            lappend found $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[dict exists $touched [[$iterm getInst] getName]]} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Global routing of the changed nets, then detailed routing. A pin that the
# router finds no access to (DRT-1231) can sit on a net that was not touched:
# that net loses its wires too and routing starts again, at most three times.
# With full set, every signal net loses its wires before the detailed router
# first runs, and the block is routed from the global routing guides, which
# the database keeps for every net. In run r13 a detailed routing started
# again in the session after DRT-1231 left 131 and 137 violations, whether
# one net or every net had lost its wires, so the full routing must be the
# session's first.
proc reroute_changes {block snapshot log_prefix {full 0}} {
    set nets [changed_nets $block $snapshot]
    puts "rerouting [llength $nets] nets, [destroy_wires $nets] of them had wires"
    order_pins $block
    # repair_timing takes the wires off the nets of each cell that it changes
    # or tries and undoes (ECO round 1 of run e01: 102 nets, all of them among
    # the changed cells' nets); a net of two pins or more left without wires
    # outside that list would not be routed again
    set listed [dict create]
    foreach net $nets {
        dict set listed [$net getName] 1
    }
    set bare {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $listed [$net getName]]} continue
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare [$net getName]
        }
    }
    puts "nets of two pins or more without wires outside the rerouted nets: [llength $bare] [lrange $bare 0 9]"
    global_route -end_incremental -congestion_report_file ${log_prefix}_congestion.rpt -verbose

    if {$full} {
        set signal {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} {
                lappend signal $net
            }
        }
        puts "[destroy_wires $signal] nets lose their wires, and the block is routed from its guides"
        set log ${log_prefix}_detailed_all.log
        utl::teeFileBegin $log
        set failed [catch {detailed_route -output_drc ${log_prefix}_drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {$failed} {
            error "detailed routing of the whole block stopped: $message"
        }
        return [drc_count ${log_prefix}_drc.rpt]
    }

    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        set log ${log_prefix}_detailed_$attempt.log
        utl::teeFileBegin $log
        set failed [catch {detailed_route -output_drc ${log_prefix}_drc.rpt -verbose 1} message]
        utl::teeFileEnd
        if {!$failed} {
            return [drc_count ${log_prefix}_drc.rpt]
        }
        set handle [open $log]
        set text [read $handle]
        close $handle
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![llength $pins]} {
            error "detailed routing stopped: $message"
        }
        set extra {}
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "detailed routing names an unknown pin $pin"
            }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend extra [$iterm getNet]
            }
        }
        puts "DRT-1231 on [llength $extra] nets: their wires are destroyed and routing starts again"
        destroy_wires $extra
    }
    error "detailed routing stopped on pins without access three times"
}

proc drc_count {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# =============================================================================
# scan_restitch.tcl - scan chains restitched by clock leaf
# =============================================================================

# Sourced by cts.tcl once the trees are built. The chains of placement were
# stitched by location, so neighbours on a chain often hang on different
# leaves, even on different gated trees of the head store, and each such step
# needs hold buffers for the skew between them. Here each clock domain is
# stitched again leaf by leaf: consecutive flops share a leaf wherever the
# leaf has more than one flop of the chain.

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs behind a net, through the buffers that placement repair added,
# and the scan_out buffer where the net reaches it
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
                lappend found $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# =============================================================================
# Chains as placement left them
# =============================================================================

# From each scan_in buffer along SI and QN to the scan_out buffer
set chain_count [tcl::mathop::+ {*}[dict values $scan_domains]]
set chains [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set in_buffer [$block findInst scan_in_buffer_$chain]
    set out_buffer [$block findInst scan_out_buffer_$chain]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
        error "chain $chain has no port buffers"
    }
    set flops {}
    set net [[$in_buffer findITerm Y] getNet]
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            error "chain $chain forks or ends at net [$net getName]"
        }
        set inst [lindex $next 0]
        if {$inst eq $out_buffer} break
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $flops
}

# =============================================================================
# Leaf of each flop
# =============================================================================

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "clock net [$net getName] of [$inst getName] has no driver"
    }
    return [$driver getInst]
}

# =============================================================================
# Order of each domain
# =============================================================================

# Serpentine through lanes that run east and west over items {id x y}, as in
# the placement stitch: an even lane count, so that the order starts and ends
# on the side of the chain's ports
proc lane_order {items entry_y} {
    set count [llength $items]
    if {$count < 2} {
        return [lmap item $items {lindex $item 0}]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set lanes [expr {2 * max(1, round(sqrt($count * double($height) / (3.0 * $width)) / 2.0))}]
    set lanes [expr {min($lanes, $count - $count % 2)}]

    set by_y [lsort -integer -index 2 $items]
    if {abs($entry_y - [lindex $by_y end 2]) < abs($entry_y - [lindex $by_y 0 2])} {
        set by_y [lreverse $by_y]
    }
    set order {}
    set start 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set end [expr {($lane + 1) * $count / $lanes}]
        set members [lsort -integer -index 1 [lrange $by_y $start [expr {$end - 1}]]]
        if {$lane % 2} {
            set members [lreverse $members]
        }
        foreach item $members {
            lappend order [lindex $item 0]
        }
        set start $end
    }
    return $order
}

# Flops of one stripe: leaves in lane order by their flops' mean place, and
# the flops of a leaf from west to east, or back where the lane runs west
proc stripe_order {flops entry_y} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[leaf_of $inst] getName] $inst
    }
    set items {}
    dict for {leaf members} $groups {
        set xs [lmap inst $members {lindex [centre $inst] 0}]
        set ys [lmap inst $members {lindex [centre $inst] 1}]
        lappend items [list $leaf [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    set order {}
    set previous_x ""
    foreach leaf [lane_order $items $entry_y] {
        set members [lsort -integer -index 1 [lmap inst [dict get $groups $leaf] {list $inst [lindex [centre $inst] 0]}]]
        if {$previous_x ne "" && abs([lindex $members end 1] - $previous_x) < abs([lindex $members 0 1] - $previous_x)} {
            set members [lreverse $members]
        }
        foreach member $members {
            lappend order [lindex $member 0]
        }
        set previous_x [lindex $members end 1]
    }
    return $order
}

# Each domain keeps its chains and their lengths. Its flops, without the
# synchronizers' first stages, are taken leaf by leaf from north to south and
# cut into stripes of the old chain lengths, so that at most one leaf is split
# between two stripes. A first stage goes back in just ahead of its second
# stage, so that no chain ends on it.
set new_chains [dict create]
set first_chain 0
dict for {clock count} $scan_domains {
    set members {}
    set lengths {}
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        lappend members {*}[dict get $chains $chain]
        lappend lengths [llength [dict get $chains $chain]]
    }

    # Placement stitched each first stage just ahead of its second stage
    set first_of [dict create]
    set rest {}
    foreach inst $members successor [lrange $members 1 end] {
        if {[is_sync_first_stage [$inst getName]]} {
            if {$successor eq "" || [is_sync_first_stage [$successor getName]]} {
                error "synchronizer stage [$inst getName] is not followed by its second stage"
            }
            dict set first_of [$successor getName] $inst
        } else {
            lappend rest $inst
        }
    }

    set leaf_y [dict create]
    foreach inst $rest {
        dict lappend leaf_y [[leaf_of $inst] getName] [lindex [centre $inst] 1]
    }
    set sequence {}
    foreach inst $rest {
        set ys [dict get $leaf_y [[leaf_of $inst] getName]]
        lappend sequence [list $inst [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [lindex [centre $inst] 1]]
    }
    set sequence [lsort -integer -decreasing -index 2 $sequence]
    set sequence [lsort -integer -decreasing -index 1 $sequence]

    # Chains take the stripes in the north-to-south order of their scan_in pins
    set ports {}
    for {set chain $first_chain} {$chain < $first_chain + $count} {incr chain} {
        lappend ports [list $chain [lindex [pin_centre ${scan_in_port}\[$chain\]] 1]]
    }
    set ports [lsort -integer -decreasing -index 1 $ports]

    set position 0
    foreach port $ports {
        lassign $port chain pin_y
        set length [lindex $lengths [expr {$chain - $first_chain}]]
        set stripe {}
        foreach item [lrange $sequence $position end] {
            if {[llength $stripe] >= $length} break
            set inst [lindex $item 0]
            lappend stripe $inst
            incr position
            if {[dict exists $first_of [$inst getName]]} {
                incr length -1
            }
        }
        set order {}
        foreach inst [stripe_order $stripe $pin_y] {
            if {[dict exists $first_of [$inst getName]]} {
                lappend order [dict get $first_of [$inst getName]]
            }
            lappend order $inst
        }
        dict set new_chains $chain $order
    }
    if {$position != [llength $sequence]} {
        error "domain $clock: [expr {[llength $sequence] - $position}] flops left over after its stripes"
    }
    incr first_chain $count
}

# =============================================================================
# Connections
# =============================================================================

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

set old_sources {}
dict for {chain flops} $new_chains {
    foreach inst $flops {
        lappend old_sources [[$inst findITerm SI] getNet]
    }
    lappend old_sources [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet]
}

dict for {chain flops} $new_chains {
    set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $net
        set net [output_net $inst QN]
    }
    set iterm [[$block findInst scan_out_buffer_$chain] findITerm A]
    $iterm disconnect
    $iterm connect $net
}

# Buffers of the old chain order that now drive nothing
set removed 0
set nets [lsort -unique $old_sources]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend nets $input
}
puts "restitch removed $removed buffers that drove only scan inputs"

# =============================================================================
# Report
# =============================================================================

proc leaf_steps {flops} {
    set steps 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops [expr {$index - 1}]]]} {
            incr steps
        }
    }
    return $steps
}

set handle [open $report_dir/4_cts_scan_chains.txt w]
set listing [open $build_dir/scan_chains.txt w]
puts $handle [format "%-6s %7s %7s %12s %12s" chain before after "steps before" "steps after"]
dict for {chain flops} $new_chains {
    set old [dict get $chains $chain]
    puts $handle [format "%-6s %7d %7d %12d %12d" $chain [llength $old] [llength $flops] [leaf_steps $old] [leaf_steps $flops]]
    puts $listing "chain $chain [llength $flops]"
    foreach inst $flops {
        puts $listing "  [$inst getName]"
    }
}
close $listing
close $handle
puts [exec cat $report_dir/4_cts_scan_chains.txt]

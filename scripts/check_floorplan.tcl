# =============================================================================
# check_floorplan.tcl - placed design against the floorplan and scan targets
# =============================================================================

# PLACED_DB=build/tudela_ir/3_place.odb QUEUES=64 openroad -no_init -exit scripts/check_floorplan.tcl
# A level with settings of its own runs it through flow/level.tcl, as make does.

source flow/settings.tcl
read_db $::env(PLACED_DB)

set block [ord::get_db_block]
set misses {}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc miss {text} {
    lappend ::misses $text
    puts "MISS  $text"
}

proc pass {text} {
    puts "ok    $text"
}

# =============================================================================
# Outline and utilization
# =============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $core_aspect) > 0.05 * $core_aspect} {
    miss [format "core aspect %.3f, target %.2f" $aspect $core_aspect]
} else {
    pass [format "core aspect %.3f" $aspect]
}

# Fill has no function and is left out of every figure; the database is
# read only, never written
set fill_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fill_cells
    }
}
if {$fill_cells} {
    puts [format "note  %d fill cells left out" $fill_cells]
}

# Once the tree is built, no scan flop hangs on the clk port itself
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set tree_built 0
        break
    }
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# Before the tree, the tree and hold repair still add their share
set placed [expr {($cell_area + $macro_area) / $core_area}]
if {$tree_built} {
    set expected $placed
    set label [format "utilization %.3f with the tree and repair" $placed]
} else {
    set expected [expr {($cell_area + $tree_hold_area + $macro_area) / $core_area}]
    set label [format "utilization %.3f placed, %.3f expected after the tree" $placed $expected]
}
if {abs($expected - $core_utilization) > 0.03} {
    miss [format "%s, target %.2f" $label $core_utilization]
} else {
    pass $label
}

# Row utilization of each region, and the share of SLVT cells
set regions [region_utilization $block]
puts [format "note  row utilization: band %.3f, logic channel %.3f, macro rows %.3f" \
    [dict get $regions band] [dict get $regions channel] [dict get $regions rows]]

set logic_cells 0
set slvt 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {$logic_cells ? double($slvt) / $logic_cells : 0.0}]
if {$slvt_share > $slvt_share_limit} {
    miss [format "SLVT share %.3f of %d cells, limit %.2f" $slvt_share $logic_cells $slvt_share_limit]
} else {
    pass [format "SLVT share %.3f of %d cells, limit %.2f" $slvt_share $logic_cells $slvt_share_limit]
}

# =============================================================================
# Macros
# =============================================================================

set macro_misses [llength $misses]
set keepout [ord::microns_to_dbu $macro_keepout]
set channel [ord::microns_to_dbu $macro_channel]
set macro_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        miss "$name orientation [$inst getOrient]"
    }

    # Signal pins on the west edge
    set east_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin_box [[$inst findITerm [$mterm getName]] getBBox]
        if {[$pin_box xMin] > [$box xMin] + [ord::microns_to_dbu 0.1]} {
            incr east_pins
        }
    }
    if {$east_pins} {
        miss "$name has $east_pins signal pins away from its west edge"
    }

    # Flush with the north or south core edge
    if {[$box yMin] != [$core yMin] && [$box yMax] != [$core yMax]} {
        miss "$name is not flush with the north or south core edge"
    }

    # Pin channel to the west, clear of macros and the core edge
    set west [$core xMin]
    foreach other $macro_boxes {
        lassign $other other_name x0 y0 x1 y1
        if {$other_name eq $name} continue
        if {$y0 < [$box yMax] && [$box yMin] < $y1 && $x1 <= [$box xMin] && $x1 > $west} {
            set west $x1
        }
    }
    if {[$box xMin] - $west < $channel - [ord::microns_to_dbu 0.1]} {
        miss [format "%s pin channel %.2f um" $name [um [expr {[$box xMin] - $west}]]]
    }
}

# No cell inside a keep-out, which the tap rows already leave free
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach other $macro_boxes {
        lassign $other name x0 y0 x1 y1
        if {[$box xMin] < $x1 + $keepout && $x0 - $keepout < [$box xMax] &&
            [$box yMin] < $y1 + $keepout && $y0 - $keepout < [$box yMax]} {
            lappend intruders "[$inst getName] at $name"
        }
    }
}
if {[llength $intruders]} {
    miss "[llength $intruders] cells within $macro_keepout um of a macro, first [lrange $intruders 0 4]"
}

# One queue macro for every eight queues and four flow macros, the south row
# holding the first half of each kind, queue macros west of flow macros
set queues [expr {[info exists ::env(QUEUES)] && $::env(QUEUES) ne "" ? $::env(QUEUES) : 64}]
set queue_macros [expr {$queues / 8}]
set flow_macros 4
set macro_total [expr {$queue_macros + $flow_macros}]
set south_queue [expr {$queue_macros / 2}]
set planned_rows [dict create \
    south [concat [lrepeat $south_queue queue] [lrepeat [expr {$flow_macros / 2}] flow]] \
    north [concat [lrepeat [expr {$queue_macros - $south_queue}] queue] [lrepeat [expr {$flow_macros - $flow_macros / 2}] flow]]]

set macro_rows [dict create south {} north {}]
foreach inst $macros {
    set name [$inst getName]
    if {[string match -nocase $queue_macro_pattern $name]} {
        set kind queue
    } elseif {[string match -nocase $flow_macro_pattern $name]} {
        set kind flow
    } else {
        miss "$name is neither a queue nor a flow macro"
        continue
    }
    set row [expr {[[$inst getBBox] yMin] == [$core yMin] ? "south" : "north"}]
    dict lappend macro_rows $row [list [[$inst getBBox] xMin] $kind]
}
dict for {row planned} $planned_rows {
    set kinds [lmap entry [lsort -integer -index 0 [dict get $macro_rows $row]] {lindex $entry 1}]
    if {$kinds ne $planned} {
        miss "$row row holds [join $kinds {, }] from west to east, $queues queues need [join $planned {, }]"
    }
}
if {[llength $macros] != $macro_total} {
    miss "[llength $macros] macros, $macro_total expected at $queues queues"
} elseif {[llength $misses] == $macro_misses} {
    pass "$macro_total macros in two rows, queue macros west, R0 or MX, flush with their edge, pins west, channels and keep-outs kept"
}

# =============================================================================
# Pins
# =============================================================================

proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    set pins [$bterm getBPins]
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc edge_of {box} {
    lassign $box layer x0 y0 x1 y1
    set die [$::block getDieArea]
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y1 == [$die yMax]} { return north }
    if {$y0 == [$die yMin]} { return south }
    return inside
}

set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]]

proc expand {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[lsort -dictionary [lsearch -all -inline -glob $::ports $pattern]]
    }
    return $found
}

set wrong 0
foreach edge {west east north} patterns [list $west_pins $east_pins $bus_clock_pins] {
    foreach name [expand $patterns] {
        set box [pin_box $name]
        if {[edge_of $box] ne $edge || [lindex $box 0] ni {M4 M5}} {
            miss "$name on [edge_of $box] [lindex $box 0], $edge expected"
            incr wrong
        }
    }
}
if {!$wrong} {
    pass "descriptor, control, scan and clock pins on their edges"
}

# Through bus: alternating M5 and M7 in bit order, the same x north and south
set north_bus [expand $bus_north_pins]
set south_bus [expand $bus_south_pins]
set wrong 0
set last_x -1
for {set bit 0} {$bit < [llength $north_bus]} {incr bit} {
    set north [pin_box [lindex $north_bus $bit]]
    set south [pin_box [lindex $south_bus $bit]]
    set layer [expr {$bit % 2 ? "M7" : "M5"}]
    set x [expr {([lindex $north 1] + [lindex $north 3]) / 2}]
    if {[edge_of $north] ne "north" || [edge_of $south] ne "south" ||
        [lindex $north 0] ne $layer || [lindex $south 0] ne $layer ||
        $x != ([lindex $south 1] + [lindex $south 3]) / 2 || $x <= $last_x} {
        miss "bus bit $bit ([lindex $north_bus $bit], [lindex $south_bus $bit]) out of place"
        incr wrong
    }
    set last_x $x
}
set band_west [lindex [pin_box [lindex $north_bus 0]] 1]
set band_east [lindex [pin_box [lindex $north_bus end]] 3]
set band_width [um [expr {$band_east - $band_west}]]
if {$band_width > 36.0 || [um [expr {[$die xMax] - $band_east}]] > 5.0} {
    miss [format "bus band %.2f um wide, %.2f um from the east edge" $band_width [um [expr {[$die xMax] - $band_east}]]]
    incr wrong
}
if {!$wrong} {
    pass [format "through bus: %d bits in order on M5 and M7, band %.2f um at the east edge" [llength $north_bus] $band_width]
}

# =============================================================================
# Scan
# =============================================================================

set plain 0
set scan_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDF* $master]} {
        lappend scan_flops $inst
    }
}
if {$plain || ![llength $scan_flops]} {
    miss "$plain flops without scan, [llength $scan_flops] scan flops"
} else {
    pass "[llength $scan_flops] scan flops, none without scan"
}

# Each chain is traced back from its scan_out through buffers and from QN to
# SI, and must start at the scan_in of the same number
set chain_lengths [dict create]
set on_chain [dict create]
set chain_misses [llength $misses]
set chain 0
dict for {clock chain_count} $scan_domains {
    for {set index 0} {$index < $chain_count} {incr index; incr chain} {
        set in_port  ${scan_in_port}\[$chain\]
        set out_port ${scan_out_port}\[$chain\]
        if {[$block findBTerm $in_port] eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
            miss "chain $chain has no port $in_port or $out_port"
            continue
        }
        set net [[$block findBTerm $out_port] getNet]
        set flops {}
        set start ""
        set fault ""
        while {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    set start [$bterm getName]
                }
            }
            if {$start ne ""} break
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                set fault "net [$net getName] has no driver"
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {[dict exists $on_chain $inst]} {
                    set fault "[$inst getName] is met twice"
                    break
                }
                dict set on_chain $inst $chain
                set flops [linsert $flops 0 $inst]
                set net [[$inst findITerm SI] getNet]
            } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                set fault "net [$net getName] is driven by [$inst getName] ($master)"
                break
            }
        }
        set length [llength $flops]
        dict set chain_lengths $chain $length
        if {$fault ne ""} {
            miss "chain $chain breaks $length flops before $out_port: $fault"
            continue
        }
        if {$start ne $in_port} {
            miss "chain $chain starts at '$start' with $length flops, $in_port expected"
            continue
        }
        if {!$length} {
            miss "chain $chain holds no flop"
            continue
        }

        set clocks [lsort -unique [lmap inst $flops {net_source [[$inst findITerm CLK] getNet]}]]
        if {$clocks ne [list $clock]} {
            miss "chain $chain is clocked by [join $clocks {, }], $clock only expected"
        }
        if {[is_sync_first_stage [[lindex $flops end] getName]]} {
            miss "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
        }
        pass "chain $chain on $clock: $length flops"
    }
}

# Balance within each domain, and every scan flop on a chain
set chain 0
dict for {clock chain_count} $scan_domains {
    set lengths {}
    for {set index 0} {$index < $chain_count} {incr index; incr chain} {
        if {[dict exists $chain_lengths $chain]} {
            lappend lengths [dict get $chain_lengths $chain]
        }
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        miss "chains on $clock are unbalanced: [join $lengths {, }] flops"
    }
}
foreach name [expand [list ${scan_in_port}*]] {
    if {![regexp {\[(\d+)\]$} $name -> number] || $number >= $chain} {
        miss "$name is a scan input beyond the $chain chains"
    }
}
set loose [lmap inst $scan_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
if {[llength $loose]} {
    miss "[llength $loose] scan flops on no chain, first [lrange $loose 0 4]"
}
if {[llength $misses] == $chain_misses} {
    pass "$chain chains, balanced within each clock, every scan flop on one chain, none ending on a synchronizer's first stage"
}

# =============================================================================
# Layers
# =============================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set low_level [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
if {$signal_layers ne {M2 M7}} {
    miss "signal layers $signal_layers, M2 to M7 expected"
}
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [$sbox getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    incr high
                }
            }
        }
    }
}
set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        miss "no $name pin"
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_pins [[$box getTechLayer] getName]
        }
    }
}
if {$high} {
    miss "$high shapes above [lindex $signal_layers 1]"
} elseif {[lsort -unique $supply_pins] ne {M7}} {
    miss "supply pins on [lsort -unique $supply_pins], M7 expected"
} else {
    pass "signals on [join $signal_layers { to }], supply pins on M7, nothing above"
}

# =============================================================================
# Verdict
# =============================================================================

if {[llength $misses]} {
    puts "check_floorplan: [llength $misses] misses"
    exit 1
}
puts "check_floorplan: pass"

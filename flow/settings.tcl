# =============================================================================
# settings.tcl - flow settings of tudela_ir by stage
# =============================================================================

set design_name tudela_ir
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tudela_ir"}]
set report_dir  $build_dir/reports

# =============================================================================
# Kit
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set kit_dir      $build_dir/kit
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_name   fakeregfile_128x64
set macro_lef    $platform_dir/lef/$macro_name.lef
set macro_lib    $platform_dir/lib/NLDM/$macro_name.lib

# LVT first: it gives the flops, ties and buffers of synthesis
set vt_tags      {L R SL}
set synth_vts    {L R}
set primary_vt   L

proc cell_lef {vt} {
    return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty of one Vt at one corner, unpacked under the build folder by make
proc corner_libs {vt corner} {
    set found {}
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend found {*}[glob $::kit_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib]
    }
    return $found
}

set tie_lo   TIELOx1_ASAP7_75t_$primary_vt
set tie_hi   TIEHIx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt

# =============================================================================
# Synthesis
# =============================================================================

# Synthesized against the ECO period, so that the base keeps its margin
set synth_period_ps 1250

# DFFHQx4 has no scan twin; flops map to DFFHQN and become SDFH in the scan step
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
}

set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load_ff 3.9

# Delay-oriented mapping with rounds of choice computation and resizing
set abc_script {+&get -n;&st;&dch;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&st;&syn2;&if -g -K 6;&synch2;&nf;&put;buffer -c;topo;stime -c;upsize -c;dnsize -c}

# =============================================================================
# Floorplan
# =============================================================================

# Core area = (placed cells + tree and hold repair + taps + macros) / 0.53,
# from the first placed run of the design: 8,086 um2 of cells, 147 um2 of
# taps and 3,371 um2 of macros, with about 700 um2 more after the tree and
# hold repair, give 23,230 um2, so 186.7 by 124.2 um at 1.5:1.
set placed_cell_area 8090.0
set tree_hold_area   700.0
set tap_area         150.0
set core_utilization 0.53
set core_aspect      1.5

set site_name    asap7sc7p5t
set row_height   0.27
set site_width   0.054
set core_margin  2.16

# Macros in two rows on the north and south core edges, pins facing west:
# the south row is R0 and the north row MX, so that every macro pin lies on an
# M4 track when the core height is 8k + 4 rows
set queue_macro_pattern *queue*
set flow_macro_pattern  *flow*
set macro_channel   10.0
set macro_keepout   2.0
set macro_row_west  12.0
set macro_grid      0.048

# Through-bus band on the east side: each pair of bits takes two M7 tracks,
# the even bit on M5 and the odd bit on M7, so 272 pairs need 34.8 um
set band_east_margin 3.0
set band_pair_pitch  0.128
set bus_north_pins   {bus_in_data* bus_in_side*}
set bus_south_pins   {bus_out_data* bus_out_side*}
set bus_clock_pins   {bus_clk bus_rst_n}

# Other pins, from north to south on the west edge and on the east edge,
# spread over the logic channel between the macro rows
set west_pins {
    ctl_req ctl_we ctl_addr* ctl_wdata* ctl_ack ctl_rdata* cfg_clk cfg_rst_n
    in_valid in_ready in_qid* in_desc* clk rst_n in_credit_valid in_credit_qid*
    tod* scan_en test_mode scan_in* scan_out*
}
set east_pins {out_valid out_ready out_qid* out_desc*}
set edge_pin_layer M4
set pin_length     0.2

set signal_layers {M2 M7}
set clock_layers  {M4 M7}

# =============================================================================
# Scan
# =============================================================================

set flop_pattern DFFHQN*
set scan_enable_port scan_en

# Chains by clock, numbered in this order: 0 to 7 on clk, 8 on bus_clk, 9 on cfg_clk
set scan_domains     {clk 8 bus_clk 1 cfg_clk 1}
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_port_buffer BUFx4_ASAP7_75t_$primary_vt

# First stages of ir_sync and ir_reset_sync: each is stitched just ahead of its
# second stage and never ends a chain, so that it feeds no port
set sync_first_stages {*sync*.meta$* *sync*.meta_n$*}

# =============================================================================
# Power grid
# =============================================================================

set rail_width       0.018
set rail_pitch       0.54
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4
set m5_offset        0.3
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         5.4
set m6_offset        0.513
set m7_width         0.544
set m7_spacing       0.48
set m7_pitch         10.8
set m7_offset        2.0
set m7_cut_pitch     {0.078 0.078}
set macro_m5_width   0.12
set macro_m5_spacing 0.6
set macro_m5_pitch   2.4
set macro_m5_offset  0.6

# =============================================================================
# Placement
# =============================================================================

# Placed and repaired against the ECO period; reported also at the sign-off
# period, where the instances on paths with less than 50 ps of slack are
# counted as the first estimate of the ECO's size
set thread_count      8
# Detailed routing is most of the run time; it gets 12 of the 15 cores, pinned
# so that a run repeats exactly
set route_thread_count 12
set flow_mode         func
set target_period_ps  1250
set signoff_period_ps 1298.7
set slack_report_ps   50
set place_density     0.60
set slvt_share_max    0.22
set slvt_share_limit  0.28
set buffer_cell       BUFx4_ASAP7_75t_$primary_vt

# =============================================================================
# OpenROAD sessions
# =============================================================================

set sdc_file constraints/tudela_ir.sdc

proc read_kit_liberty {} {
    foreach vt $::vt_tags {
        foreach lib [corner_libs $vt SS] {
            read_liberty $lib
        }
    }
    read_liberty $::macro_lib
}

# Threads of a stage: the count given for the placer, router and extractor,
# one for the timer. With the timer on 8 threads, two tree-stage runs from one
# database created the same repair buffers in another order, so that they
# took other database slots, and global routing then differed; four runs with
# the timer on one thread gave byte-equal databases (run r07).
proc set_stage_threads {count} {
    set ::stage_threads $count
    set_thread_count $count
    sta::set_thread_count 1
}

# Repair on one thread, then back to the stage's count. With the timer on one
# thread but repair_timing on eight, 13 runs of the base's tree stage from one
# database gave two databases, whose new buffers and nets stood in another
# order; 8 runs with the repair on one thread gave one (run r12).
proc on_one_thread {args} {
    set_thread_count 1
    set failed [catch {uplevel 1 $args} result options]
    set_thread_count $::stage_threads
    return -options $options $result
}

proc open_stage {odb} {
    set_stage_threads $::thread_count
    read_db $odb
    read_kit_liberty
}

# Source the SDC with every object query required to match something
proc read_constraints {mode {period ""}} {
    set ::env(MODE) $mode
    if {$period eq ""} {
        unset -nocomplain ::env(CLK_PERIOD)
    } else {
        set ::env(CLK_PERIOD) $period
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $::sdc_file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# Every check that check_setup makes must be clean
proc check_constrained {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set found [string trim [read $handle]]
    close $handle
    if {$found ne ""} {
        puts $found
        error "constraints: check_setup is not clean, see $report"
    }
}

# Macros placed, fixed, inside the core, on the grid, in a legal orientation
# and apart from one another
proc check_macros {block} {
    set core [$block getCoreArea]
    set grid [ord::microns_to_dbu 0.001]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "status [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            lappend faults "orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "off the manufacturing grid"
        }
        foreach {other x0 y0 x1 y1} $boxes {
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "overlaps $other"
            }
        }
        lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        if {[llength $faults]} {
            error "macro $name is illegal: [join $faults {, }]"
        }
    }
}

# Every supply pin on its net, and each net one grid that reaches its pins;
# before placement only the fixed instances are judged
proc check_supplies {block {stage placed}} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
    set options [expr {$stage eq "placed" ? {} : {-floorplanning}}]
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$options
    }
}

# =============================================================================
# Netlist tracing
# =============================================================================

# Input port or cell output behind a net, through buffers, inverters and clock
# gates; used for clock domains and for scan inputs
proc net_source {net} {
    set seen {}
    while {$net ne "NULL" && [$net getName] ni $seen} {
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match {ICG*} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [$inst getName]/[[$driver getMTerm] getName]
        }
    }
    return ""
}

proc is_sync_first_stage {name} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# =============================================================================
# Layout figures
# =============================================================================

# Cell area over row area in each region: the bus band east of the first bus
# pin, the logic channel between the macro rows, and the macro rows west of
# the band
proc region_utilization {block} {
    set core [$block getCoreArea]
    set first_bit [lindex [[$block findBTerm {bus_in_data[0]}] getBPins] 0]
    set band_west [expr {[[$first_bit getBBox] xMin] - [ord::microns_to_dbu $::band_pair_pitch]}]
    set south_top [$core yMin]
    set north_bottom [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMin] == [$core yMin]} {
            set south_top [expr {max($south_top, [$box yMax])}]
        } else {
            set north_bottom [expr {min($north_bottom, [$box yMin])}]
        }
    }
    set region_of {{x y} {
        upvar band_west band_west south_top south_top north_bottom north_bottom
        if {$x >= $band_west} {
            return band
        }
        if {$y > $south_top && $y < $north_bottom} {
            return channel
        }
        return rows
    }}

    set rows [dict create band 0.0 channel 0.0 rows 0.0]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set height [ord::dbu_to_microns [$box dy]]
        set band [expr {max(0, $x1 - max($x0, $band_west))}]
        set other [expr {min($x1, $band_west) - $x0}]
        dict set rows band [expr {[dict get $rows band] + [ord::dbu_to_microns $band] * $height}]
        if {$other > 0} {
            set region [apply $region_of $x0 [$box yMin]]
            dict set rows $region [expr {[dict get $rows $region] + [ord::dbu_to_microns $other] * $height}]
        }
    }
    set cells [dict create band 0.0 channel 0.0 rows 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set region [apply $region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict set cells $region [expr {[dict get $cells $region] + \
            [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set result [dict create]
    foreach region {band channel rows} {
        set area [dict get $rows $region]
        dict set result $region [expr {$area > 0 ? [dict get $cells $region] / $area : 0.0}]
    }
    return $result
}

# Instances with a data pin on a path of less than the given setup slack
proc near_critical_instances {limit_ps} {
    set near [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $limit_ps} {
            dict set near [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return [dict size $near]
}

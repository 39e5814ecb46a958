# =============================================================================
# cts.tcl - clock trees and post-tree timing repair of tudela_ir
# =============================================================================

source flow/settings.tcl
source flow/mirror.tcl
source flow/pins.tcl
suppress_message STA 1212

# The kit's SIMPLE_RVT FF view is a later release with arcs that its SS view
# lacks (XOR, XNOR, HA); the slow view's arcs are the ones timed together
suppress_message STA 1111

set_stage_threads $thread_count
read_db $build_dir/3_place.odb
set block [ord::get_db_block]

# Slow and fast corners, the macro's only view in both
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
    foreach vt $vt_tags {
        foreach lib [corner_libs $vt $corner] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $macro_lib
}

read_constraints func $target_period_ps
source $platform_dir/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, which is M2; the trunks
# run on M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# =============================================================================
# Settings
# =============================================================================

set clock_buffers      {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set bus_spine_taps     8
set bus_leaf_sinks     18
# Hold drifted by about 3 ps from this estimate to global route in run r05,
# and the post-route stage repairs on extracted parasitics
set hold_margin_ps     5
set setup_margin_ps    0

# Mode flow is func with scan_en and test_mode free, so that repair also sees
# the hold checks of the scan inputs
set repair_mode        flow

# =============================================================================
# Macro clock pins off the tree
# =============================================================================

# The tree builder would put the twelve macros on a macro tree of their own,
# clocked well ahead of the registers. They are taken off here and hung on the
# register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        if {[[$iterm getNet] getName] ne "clk"} {
            error "[$inst getName]/$name is on [[$iterm getNet] getName], not on clk"
        }
        lappend macro_clock_pins $iterm
        $iterm disconnect
    }
}

# =============================================================================
# bus_clk spine along the east band
# =============================================================================

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
    return [expr {round([tcl::mathop::+ {*}$values] / double([llength $values]))}]
}

# A placed clock buffer fed from input, driving a new clock net of the given
# name. The instance takes the name with _buffer added, because a netlist
# reader refuses a cell and a net of one name.
proc add_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

# The bus registers sit in the band, from its north edge down to its middle.
# They are split by height into tap groups of equal count, and each group by
# x into leaf clusters, so that every tap and every leaf carries the same load.
# The taps stand on the band's centre line and form the spine, which is driven
# from its middle so that both ends see the same wire; a root buffer at the
# north pin takes the port's load off the long feed.
set bus_net [[$block findBTerm bus_clk] getNet]
set bus_sinks {}
foreach iterm [$bus_net getITerms] {
    lappend bus_sinks [list {*}[center_of [$iterm getInst]] $iterm]
}
set bus_sinks [lsort -integer -index 1 $bus_sinks]

set band_boxes {}
foreach bterm [$block getBTerms] {
    if {[string match bus_in_* [$bterm getName]]} {
        lappend band_boxes [[lindex [$bterm getBPins] 0] getBBox]
    }
}
set spine_x [mean [list [tcl::mathfunc::min {*}[lmap box $band_boxes {$box xMin}]] \
                        [tcl::mathfunc::max {*}[lmap box $band_boxes {$box xMax}]]]]

set tap_size  [expr {int(ceil([llength $bus_sinks] / double($bus_spine_taps)))}]
set tap_groups {}
for {set first 0} {$first < [llength $bus_sinks]} {incr first $tap_size} {
    lappend tap_groups [lrange $bus_sinks $first [expr {$first + $tap_size - 1}]]
}
set tap_heights [lmap group $tap_groups {mean [lmap sink $group {lindex $sink 1}]}]

set pin_box [[lindex [[$block findBTerm bus_clk] getBPins] 0] getBBox]
set feed [add_buffer bus_clk_root $clock_root_buffer [$pin_box xMin] \
    [expr {[$pin_box yMin] - [ord::microns_to_dbu 3.0]}] $bus_net]
set spine_y [mean [list [tcl::mathfunc::min {*}$tap_heights] [tcl::mathfunc::max {*}$tap_heights]]]
set spine [add_buffer bus_clk_spine $clock_root_buffer $spine_x $spine_y $feed]

set tap 0
set leaf_count 0
foreach group $tap_groups height $tap_heights {
    set tap_net [add_buffer bus_clk_tap_$tap $clock_root_buffer $spine_x $height $spine]
    set group [lsort -integer -index 0 $group]
    set clusters [expr {int(ceil([llength $group] / double($bus_leaf_sinks)))}]
    set leaf_size [expr {int(ceil([llength $group] / double($clusters)))}]
    for {set first 0} {$first < [llength $group]} {incr first $leaf_size} {
        set cluster [lrange $group $first [expr {$first + $leaf_size - 1}]]
        set leaf_net [add_buffer bus_clk_leaf_$leaf_count [lindex $clock_buffers 0] \
            [mean [lmap sink $cluster {lindex $sink 0}]] [mean [lmap sink $cluster {lindex $sink 1}]] $tap_net]
        foreach sink $cluster {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr leaf_count
    }
    incr tap
}
puts "bus_clk spine: $tap taps, $leaf_count leaves, [llength $bus_sinks] registers"

# =============================================================================
# clk and cfg_clk trees
# =============================================================================

# The spine above is complete, so the tree builder leaves bus_clk alone
set_cts_config -skip_nets {bus_clk}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# The tree builder gives every root net a double-spacing rule, the 64 gated
# head-store entry trees too. Those roots run through the densest rows, and
# in run r05 the last passes of detailed routing worked on spacing faults
# beside them; the rule stays on the clk and cfg_clk trunks only.
set ndr_cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match *entry_clk* [$net getName]]} {
        $net setNonDefaultRule NULL
        incr ndr_cleared
    }
}
puts "double-spacing rule taken off $ndr_cleared head-store entry clock nets"

# =============================================================================
# Macros on the register tree
# =============================================================================

# The ungated clk nets, from the port through buffers only
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend frontier $output
        }
    }
}

# Leaf buffers: those that drive register clock pins
set leaves {}
foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [$driver getInst]
            break
        }
    }
}
if {![llength $leaves]} {
    error "no leaf buffer found on the clk tree"
}

# Each macro gets a buffer fed from its nearest leaf's input net and placed at
# the macro's clock pins, so that the macro is clocked one buffer down from the
# same branch point as its neighbouring registers. Its two clock pins load it
# five times as much as a leaf's registers, hence the stronger buffer.
set hung 0
foreach {read_pin write_pin} $macro_clock_pins {
    set pin_box [$read_pin getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [center_of $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set parent [[$nearest findITerm A] getNet]
    set x [expr {$pin_x - [ord::microns_to_dbu [expr {$macro_keepout + 1.5}]]}]
    set net [add_buffer macro_clk_$hung $clock_root_buffer $x $pin_y $parent]
    $read_pin connect $net
    $write_pin connect $net
    incr hung
}

order_pins $block
detailed_placement
check_placement -verbose

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

source flow/scan_restitch.tcl

# =============================================================================
# Constraints on the built tree
# =============================================================================

# Port budgets count from the mean clock arrival at the registers, so the SDC
# is read again now that the tree exists
set ::clock_tree_built 1
read_constraints $repair_mode $target_period_ps
estimate_parasitics -placement

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

proc slack_line {label} {
    set line [format "%-12s" $label]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %8s %10s  hold %8s %10s" $corner \
            [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
            [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return $line
}

set before [slack_line "tree built"]
puts $before

# =============================================================================
# Timing repair at SS and FF
# =============================================================================

# SLVT is allowed from here on, within the share that the base may spend
set_dont_use $dont_use
set cells_before [llength [$block getInsts]]

on_one_thread repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
set after_setup [slack_line "setup repair"]
puts $after_setup

on_one_thread repair_timing -hold -hold_margin $hold_margin_ps -verbose
set after_hold [slack_line "hold repair"]
puts $after_hold

order_pins $block
detailed_placement
mirror_cells $block
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies $block placed
check_macros $block
write_db $build_dir/4_cts.odb

# =============================================================================
# Reports
# =============================================================================

set report $report_dir/4_cts.txt
set handle [open $report w]
puts $handle [format "target_period_ps     %s" $target_period_ps]
puts $handle $before
puts $handle $after_setup
puts $handle $after_hold
puts $handle [slack_line "legalized"]

read_constraints func $signoff_period_ps
puts $handle [format "signoff_period_ps    %s" $signoff_period_ps]
puts $handle [slack_line "at sign-off"]

set cells 0
set cell_area 0.0
set slvt 0
set clock_buffers_used 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        incr clock_buffers_used
    }
}
puts $handle [format "cells                %d" $cells]
puts $handle [format "cells_added          %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $handle [format "clock_buffers        %d" $clock_buffers_used]
puts $handle [format "macros_hung          %d" $hung]
puts $handle [format "slvt_share           %.3f" [expr {double($slvt) / $cells}]]
puts $handle [format "cell_area_um2        %.1f" $cell_area]
close $handle

report_clock_latency > $report_dir/4_cts_clocks.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> $report_dir/4_cts_paths.txt
puts [exec cat $report]

if {double($slvt) / $cells > $slvt_share_max} {
    error [format "SLVT share %.3f over %.2f" [expr {double($slvt) / $cells}] $slvt_share_max]
}

# =============================================================================
# g833_round_2.tcl - first round of the 833 MHz grade, on ECO round 1
# =============================================================================

source flow/settings.tcl
source flow/incremental.tcl
source flow/gds.tcl
source eco/g833_swaps.tcl
suppress_message STA 1212

# The kit's SIMPLE_RVT FF view is a later release with arcs that its SS view
# lacks (XOR, XNOR, HA); the slow view's arcs are the ones timed together
suppress_message STA 1111

set round      2
set start_dir  [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/${design_name}_eco"}]
set start_db   $start_dir/round_1.odb
set eco_dir    [expr {[info exists ::env(G833_DIR)] ? $::env(G833_DIR) : "build/${design_name}_g833"}]
set eco_report $eco_dir/reports/round_$round
set threads    $route_thread_count
file mkdir $eco_dir/reports
source eco/access.tcl

set_stage_threads $threads
extract_in_child $start_db $eco_dir/round_${round}_start.spef
read_db $start_db
set block [ord::get_db_block]

# =============================================================================
# Timing at the grade's period
# =============================================================================

set eco_period_ps   1200
set setup_margin_ps 10
set hold_margin_ps  2
set slew_margin_pct 5

read_corners
read_extracted $eco_dir/round_${round}_start.spef
set ::clock_tree_built 1
read_constraints flow $eco_period_ps
set_dont_use $dont_use

# Wire values for the buffers that repair adds; the rest is extracted
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set start [slack_line "start"]
puts $start
set near_start [near_critical_instances $setup_margin_ps]
report_checks -path_delay max -group_path_count 20 -corner SS -digits 1 > ${eco_report}_paths_before.txt

# =============================================================================
# Repair
# =============================================================================

remove_fillers
set snapshot [snapshot_design $block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -start_incremental

# Threshold swaps first, on the cells that the most failing endpoints share:
# at most 50 cells a step, with the timing updated after each, until no
# endpoint is within the margin (mode flow, slow corner)
set swap_log [open ${eco_report}_swaps.txt w]
set swapped [swap_shared $setup_margin_ps 50 1800 $swap_log]
close $swap_log

# What swaps leave: slews, then setup by the repair commands, then hold at
# both corners
on_one_thread repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
on_one_thread repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
on_one_thread repair_timing -hold -hold_margin $hold_margin_ps -verbose

# Mode shift gives the functional inputs other port budgets, and so other
# hold checks, than mode flow. Its case analysis on scan_en and test_mode
# outlasts the next reading of the SDC, since mode flow sets none, so it is
# removed by hand.
read_constraints shift $eco_period_ps
on_one_thread repair_timing -hold -hold_margin $hold_margin_ps -verbose
unset_case_analysis [get_ports {scan_en test_mode}]
read_constraints flow $eco_period_ps

place_changed $block $snapshot

set changes [cell_changes $block $snapshot]
set repaired [slack_line "repaired"]
puts $repaired
foreach kind {added removed resized moved} {
    puts [format "cells_%-8s %d" $kind [llength [dict get $changes $kind]]]
}

# =============================================================================
# Routing of the changed nets
# =============================================================================

set violations [reroute_changes $block $snapshot $eco_report]
set antenna_nets [check_antennas -report_file ${eco_report}_antennas.txt]

# =============================================================================
# Fill and supplies
# =============================================================================

# The filler list of the finish stage
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies $block placed
check_macros $block

# Written before extraction, which drops the router's patches
write_db $eco_dir/round_$round.odb
write_def $eco_dir/round_$round.def
write_gds $eco_dir/round_$round.def $eco_dir/round_$round.gds $eco_dir

# =============================================================================
# Timing of the round on extracted parasitics
# =============================================================================

extract_and_read $eco_dir/round_$round.spef

set rerouted [slack_line "rerouted"]
puts $rerouted
set near_end [near_critical_instances $setup_margin_ps]

read_constraints func $eco_period_ps
set func_line [slack_line "func"]
report_checks -path_delay max -group_path_count 20 -corner SS -digits 1 > ${eco_report}_paths_after.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${eco_report}_electrical.txt
set electrical [format "slew %d  capacitance %d  fanout %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

read_constraints shift $eco_period_ps
set shift_line [slack_line "shift"]

# =============================================================================
# Report
# =============================================================================

set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set handle [open $eco_report.txt w]
puts $handle [format "eco_period_ps      %s" $eco_period_ps]
puts $handle [format "setup_margin_ps    %s" $setup_margin_ps]
puts $handle [format "slvt_swaps         %d (by shared failing endpoints, see round_${round}_swaps.txt)" [llength $swapped]]
puts $handle "mode flow, extracted, with estimates for the changed nets after repair:"
puts $handle $start
puts $handle $repaired
puts $handle $rerouted
puts $handle "modes func and shift, extracted:"
puts $handle $func_line
puts $handle $shift_line
puts $handle [format "near_critical      %d before, %d after (instances under %s ps of setup slack)" \
    $near_start $near_end $setup_margin_ps]
foreach kind {added removed resized moved} {
    puts $handle [format "cells_%-12s %d" $kind [llength [dict get $changes $kind]]]
}
puts $handle [format "cells              %d" $cells]
puts $handle [format "slvt_share         %.4f (%d cells)" [expr {double($slvt) / $cells}] $slvt]
puts $handle [format "electrical         %s" $electrical]
puts $handle [format "antenna_nets       %d" $antenna_nets]
puts $handle [format "drc_violations     %d" $violations]
close $handle
puts [exec cat $eco_report.txt]

if {$violations > 0} {
    error "detailed routing left $violations violations, see ${eco_report}_drc.rpt"
}
if {$antenna_nets > 0} {
    error "$antenna_nets nets break antenna rules, see ${eco_report}_antennas.txt"
}

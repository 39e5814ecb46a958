# =============================================================================
# post_route.tcl - repair of tudela_ir on extracted parasitics
# =============================================================================

source flow/settings.tcl
source flow/incremental.tcl
suppress_message STA 1212

# The kit's SIMPLE_RVT FF view is a later release with arcs that its SS view
# lacks (XOR, XNOR, HA); the slow view's arcs are the ones timed together
suppress_message STA 1111

set_stage_threads $route_thread_count
extract_in_child $build_dir/5_route.odb $build_dir/5_3_routed.spef
read_db $build_dir/5_route.odb
set block [ord::get_db_block]

read_corners
read_extracted $build_dir/5_3_routed.spef
set ::clock_tree_built 1
read_constraints flow $target_period_ps
set_dont_use $dont_use

# Wire values for the buffers that repair adds; the rest is extracted
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# =============================================================================
# Settings
# =============================================================================

# Slews from global-route parasitics came out up to 5 ps over the 320 ps limit
# after extraction in run r05. Repair here works on the extracted wires, so
# small margins are enough.
set slew_margin_pct  5
set hold_margin_ps   2
set setup_margin_ps  0

set extracted [slack_line "extracted"]
puts $extracted
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/5_3_electrical_before.txt

# =============================================================================
# Repair
# =============================================================================

set snapshot [snapshot_design $block]
global_route -start_incremental
on_one_thread repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
on_one_thread repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
on_one_thread repair_timing -hold -hold_margin $hold_margin_ps -verbose

# In mode shift the functional inputs keep their hold checks against the
# clock, with other port budgets than in func: the first run of this stage
# left tod_q[2]/D at -2.5 ps at FF there
read_constraints shift
on_one_thread repair_timing -hold -hold_margin $hold_margin_ps -verbose
read_constraints flow $target_period_ps

place_changed $block $snapshot
set changes [cell_changes $block $snapshot]

# =============================================================================
# Routing of the changed nets
# =============================================================================

# The whole block is routed again, because incremental routing after the
# repair met pins without access (DRT-1231) in runs r12 and r13
set violations [reroute_changes $block $snapshot $report_dir/5_3_post_route 1]
check_antennas -report_file $report_dir/5_3_antennas.txt
write_db $build_dir/5_3_post_route.odb

extract_and_read $build_dir/5_3_rerouted.spef
set repaired [slack_line "rerouted"]
puts $repaired
report_check_types -max_slew -max_capacitance -violators -digits 1 > $report_dir/5_3_electrical_after.txt

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1 \
    > $report_dir/5_3_paths.txt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report_dir/5_3_paths.txt
report_checks -path_delay min -corner FF -digits 1 -fields {slew cap fanout} >> $report_dir/5_3_paths.txt

# =============================================================================
# Report
# =============================================================================

set handle [open $report_dir/5_3_post_route.txt w]
puts $handle [format "target_period_ps   %s" $target_period_ps]
puts $handle $extracted
puts $handle $repaired
foreach kind {added removed resized moved} {
    puts $handle [format "cells_%-12s %d" $kind [llength [dict get $changes $kind]]]
}
puts $handle [format "hold_buffers_added %d" [llength [lsearch -all -glob [dict get $changes added] hold*]]]
puts $handle [format "drc_violations     %d" $violations]
close $handle
puts [exec cat $report_dir/5_3_post_route.txt]

if {$violations > 0} {
    error "detailed routing left $violations violations, see $report_dir/5_3_post_route_drc.rpt"
}

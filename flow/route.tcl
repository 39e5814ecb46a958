# =============================================================================
# route.tcl - global and detailed routing of tudela_ir
# =============================================================================

source flow/settings.tcl
source flow/pins.tcl
suppress_message STA 1212

# The kit's SIMPLE_RVT FF view is a later release with arcs that its SS view
# lacks (XOR, XNOR, HA); the slow view's arcs are the ones timed together
suppress_message STA 1111

set_stage_threads $route_thread_count
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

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

# Mode flow is func with scan_en and test_mode free, so that repair also sees
# the hold checks of the scan inputs
set ::clock_tree_built 1
read_constraints flow $target_period_ps
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# =============================================================================
# Settings
# =============================================================================

set layer_adjustment 0.25
set hold_margin_ps   5
set setup_margin_ps  0
set slew_margin_pct  10

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

proc slack_line {label} {
    set line [format "%-14s" $label]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %8s %10s  hold %8s %10s" $corner \
            [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
            [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return $line
}

# Overflow from the total line of a global-route log
proc overflow_of {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $text -> overflow]} {
        error "no overflow total in $log"
    }
    return $overflow
}

# =============================================================================
# Global route
# =============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $layer_adjustment

utl::teeFileBegin $report_dir/5_1_groute.txt
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
utl::teeFileEnd

set overflow [overflow_of $report_dir/5_1_groute.txt]
if {$overflow > 0} {
    error "global route left $overflow overflow, see $report_dir/5_1_congestion.rpt"
}

estimate_parasitics -global_routing
set routed [slack_line "global route"]
puts $routed

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# The wires now have their layers and detours, which the placement estimate
# did not see. Hold at FF moved by about 2 ps from here to sign-off in run
# r05, and the post-route stage repairs what is left on extracted parasitics.
# Slews are kept 10% under the limit.
global_route -start_incremental
on_one_thread repair_design -slew_margin $slew_margin_pct -cap_margin $slew_margin_pct
on_one_thread repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
on_one_thread repair_timing -hold -hold_margin $hold_margin_ps -verbose
order_pins $block
detailed_placement
check_placement -verbose

utl::teeFileBegin $report_dir/5_1_groute_repair.txt
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt -verbose
utl::teeFileEnd

set overflow [overflow_of $report_dir/5_1_groute_repair.txt]
if {$overflow > 0} {
    error "global route after repair left $overflow overflow, see $report_dir/5_1_congestion_repair.rpt"
}

estimate_parasitics -global_routing
set repaired [slack_line "repaired"]
puts $repaired

# =============================================================================
# Antennas
# =============================================================================

# The ASAP7 technology LEF states no antenna rules, so the check is expected
# to find nothing; a finding is repaired with the kit's cells or stops the run
set antenna_nets [check_antennas -report_file $report_dir/5_1_antennas.txt]
if {$antenna_nets > 0} {
    repair_antennas -iterations 5
    set antenna_nets [check_antennas -report_file $report_dir/5_1_antennas.txt]
}

# =============================================================================
# Detailed route
# =============================================================================

# The globally routed database is kept, so that detailed routing can be
# started again without the repair before it
write_db $build_dir/5_1_groute.odb

# A report of the violations left every fifth iteration shows where a run
# that does not converge is stuck
set drc_report $report_dir/5_2_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1

set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}

check_antennas -report_file $report_dir/5_2_antennas.txt
write_db $build_dir/5_route.odb

# =============================================================================
# Report
# =============================================================================

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set handle [open $report_dir/5_route.txt w]
puts $handle [format "target_period_ps   %s" $target_period_ps]
puts $handle $routed
puts $handle $repaired
puts $handle [format "groute_overflow    %d" $overflow]
puts $handle [format "antenna_nets       %d" $antenna_nets]
puts $handle [format "drc_violations     %d" $violations]
puts $handle [format "cells              %d" $cells]
puts $handle [format "cell_area_um2      %.1f" $cell_area]
close $handle
puts [exec cat $report_dir/5_route.txt]

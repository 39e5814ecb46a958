# =============================================================================
# place.tcl - repair, detailed placement and reports of tudela_ir
# =============================================================================

source flow/settings.tcl
source flow/mirror.tcl
source flow/pins.tcl
suppress_message STA 1212
open_stage $build_dir/3_1_place_global.odb
set block [ord::get_db_block]

read_constraints $flow_mode $target_period_ps
source $platform_dir/setRC.tcl
# Scan flops may be sized from here on, because each drives the SI pin of the
# next flop in its chain besides its functional load
set_dont_use [concat [lsearch -all -inline -not $dont_use SDF*] *_ASAP7_75t_SL]
estimate_parasitics -placement

# =============================================================================
# Electrical repair and legalization
# =============================================================================

# scan_en and test_mode are constants under case analysis, which hides their
# fanout from repair: the SDC is read without them while the nets are buffered
unset_case_analysis [get_ports {scan_en test_mode}]
on_one_thread repair_design
read_constraints $flow_mode $target_period_ps

order_pins $block
detailed_placement
mirror_cells $block
estimate_parasitics -placement

# =============================================================================
# Setup repair at SS against the target period
# =============================================================================

# Sizing, buffering and LVT swaps only: SLVT is left for the repair after the tree
on_one_thread repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5 -skip_last_gasp
order_pins $block
detailed_placement
mirror_cells $block
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies $block placed
check_macros $block
write_db $build_dir/3_place.odb

# =============================================================================
# Reports
# =============================================================================

set report $report_dir/3_place.txt
set handle [open $report w]

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# Slack at the target period
puts $handle [format "target_period_ps   %s" $target_period_ps]
puts $handle [format "target_wns_ps      %s" [ps [sta::worst_slack_cmd max]]]
puts $handle [format "target_tns_ps      %s" [ps [sta::total_negative_slack_cmd max]]]

# Slack at the sign-off period, and the instances that the ECO must reach
read_constraints $flow_mode $signoff_period_ps
puts $handle [format "signoff_period_ps  %s" $signoff_period_ps]
puts $handle [format "signoff_wns_ps     %s" [ps [sta::worst_slack_cmd max]]]
puts $handle [format "signoff_tns_ps     %s" [ps [sta::total_negative_slack_cmd max]]]

puts $handle [format "instances_under_%dps %d" $slack_report_ps [near_critical_instances $slack_report_ps]]

# Cells and area
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
}
puts $handle [format "cells              %d" $cells]
puts $handle [format "scan_flops         %d" $flops]
puts $handle [format "slvt_share         %.3f" [expr {double($slvt) / $cells}]]
puts $handle [format "cell_area_um2      %.1f" $cell_area]
puts $handle [format "tap_area_um2       %.1f" $tap_area]
puts $handle [format "macro_area_um2     %.1f" $macro_area]
puts $handle [format "core_area_um2      %.1f" $core_area]
puts $handle [format "utilization        %.3f" [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]

# Cell area over row area in the bus band, the logic channel and the macro rows
dict for {region share} [region_utilization $block] {
    puts $handle [format "density_%-10s %.3f" $region $share]
}
close $handle

if {double($slvt) / $cells > $slvt_share_max} {
    error [format "SLVT share %.3f over %.2f" [expr {double($slvt) / $cells}] $slvt_share_max]
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/3_place_paths.txt
report_tns > $report_dir/3_place_tns.txt
report_design_area >> $report_dir/3_place_tns.txt
puts [exec cat $report]

# =============================================================================
# Global route estimate
# =============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
utl::teeFileBegin $report_dir/3_place_groute.txt
global_route -allow_congestion -verbose -congestion_report_file $report_dir/3_place_congestion.rpt
utl::teeFileEnd

set handle [open $report_dir/3_place_groute.txt]
set found [regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) /\s*(\d+) /\s*(\d+)} [read $handle] -> horizontal vertical overflow]
close $handle
set handle [open $report a]
puts $handle [format "groute_overflow    %s" [expr {$found ? $overflow : "unknown"}]]
close $handle

# =============================================================================
# Picture
# =============================================================================

write_def $build_dir/3_place.def
exec klayout -b -r flow/picture.py -rd placed=$build_dir/3_place.def -rd image=$build_dir/3_place.png \
    -rd platform=$platform_dir

# =============================================================================
# finish.tcl - fill, final database, GDS and final timing of tudela_ir
# =============================================================================

source flow/settings.tcl
source flow/gds.tcl
suppress_message STA 1212

# The kit's SIMPLE_RVT FF view is a later release with arcs that its SS view
# lacks (XOR, XNOR, HA); the slow view's arcs are the ones timed together
suppress_message STA 1111

set_stage_threads $thread_count
read_db $build_dir/5_3_post_route.odb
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

# =============================================================================
# Fill and supplies
# =============================================================================

# Plain fillers of every Vt, so that each gap is filled in its neighbours'
# implant; the decap cells carry M1 shapes that can break spacing to wires
# that are already routed
set fillers {}
foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect
check_supplies $block placed
check_macros $block

# The database and the DEF are written before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# =============================================================================
# GDS
# =============================================================================

write_gds $build_dir/6_final.def $build_dir/6_final.gds $build_dir

# =============================================================================
# Parasitics
# =============================================================================

# ASAP7 has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final.spef
}

# =============================================================================
# Final timing
# =============================================================================

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

proc slack_line {label} {
    set line [format "%-22s" $label]
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        append line [format "  %s setup %8s %10s  hold %8s %10s" $corner \
            [ps [sta::worst_slack_scene $scene max]] [ps [sta::total_negative_slack_scene_cmd $scene max]] \
            [ps [sta::worst_slack_scene $scene min]] [ps [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    return $line
}

set ::clock_tree_built 1
set report $report_dir/6_final.txt
set handle [open $report w]

read_constraints func $signoff_period_ps
puts $handle [slack_line "func $signoff_period_ps ps"]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_final_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> $report_dir/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_electrical.txt
puts $handle [format "%-22s  slew %d  capacitance %d  fanout %d" "electrical violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]

read_constraints func $target_period_ps
puts $handle [slack_line "func $target_period_ps ps"]

read_constraints shift
puts $handle [slack_line "shift"]

# Cells and area, without fill and taps
set cells 0
set cell_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $handle [format "cells                   %d" $cells]
puts $handle [format "fill_cells              %d" $fill]
puts $handle [format "cell_area_um2           %.1f" $cell_area]
close $handle
puts [exec cat $report]

# =============================================================================
# Picture
# =============================================================================

exec klayout -b -r flow/picture.py -rd placed=$build_dir/6_final.def -rd image=$build_dir/6_final.png \
    -rd platform=$platform_dir

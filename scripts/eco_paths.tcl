# =============================================================================
# eco_paths.tcl - failing setup paths of a routed database at a trial period
# =============================================================================

# ECO_DB=build/tudela_ir_eco/round_1.odb ECO_SPEF=build/tudela_ir_eco/round_1.spef \
# ECO_PERIOD=1200 ECO_PATHS_REPORT=build/tudela_ir_g833/reports/paths_round_1.txt \
#     openroad -no_init -exit scripts/eco_paths.tcl
#
# Mode func at the slow corner, as the sign-off command times it: extracted
# parasitics, then the SDC. Reports WNS and TNS, the failing endpoints by
# unit, and the worst path to each failing endpoint, from which it counts the
# instances on failing paths by unit and threshold voltage, and the instances
# that the most failing endpoints share. Counts of sharing are taken over the
# worst path of each endpoint only, not over every failing path.

source flow/settings.tcl
suppress_message STA 1212

foreach var {ECO_DB ECO_SPEF ECO_PERIOD ECO_PATHS_REPORT} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
        error "eco_paths.tcl needs $var"
    }
}
foreach file [list $::env(ECO_DB) $::env(ECO_SPEF)] {
    if {![file exists $file]} {
        error "no $file"
    }
}

open_stage $::env(ECO_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_constraints func $::env(ECO_PERIOD)

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

# The unit of a register or port: the first level of its name
proc unit_of {name} {
    if {[string first . $name] < 0} {
        return ports
    }
    return [lindex [split $name .] 0]
}

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        return [dict get {SL SLVT L LVT R RVT} $vt]
    }
    return other
}

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]

set by_end_unit [dict create]
set shared [dict create]
set unit_of_inst [dict create]
set worst_of_inst [dict create]
set start_unit [dict create]
set master_of [dict create]
set by_end_register [dict create]
foreach end $ends {
    set slack [$end slack]
    set path [$end path]
    set pins [$path pins]
    set end_name [get_full_name [$end pin]]
    set end_unit [unit_of [get_full_name [get_cells -quiet -of_objects [$end pin]]]]
    if {[$end is_output_delay]} {
        set end_unit ports
    }
    dict incr by_end_unit $end_unit
    # The register's name without bit and cell indices, as a finer group
    regsub -all {\\?\[[0-9]+\\?\]} $end_name {[*]} end_register
    regsub {\$_[A-Z0-9_]+_/[A-Z0-9]+$} $end_register {} end_register
    dict incr by_end_register $end_register
    # The data part of the path only: clock tree pins are left out
    set data {}
    foreach pin $pins {
        if {![sta::is_clock $pin]} {
            lappend data $pin
        }
    }
    # The pins run from the endpoint back to the startpoint
    set first_cell [get_cells -quiet -of_objects [lindex $data end]]
    set from_unit [expr {[llength $first_cell] ? [unit_of [get_full_name $first_cell]] : "ports"}]
    dict incr start_unit "$from_unit -> $end_unit"
    set seen {}
    foreach pin $data {
        set cell [get_cells -quiet -of_objects $pin]
        if {![llength $cell]} continue
        set name [get_full_name $cell]
        if {$name in $seen} continue
        lappend seen $name
        dict set master_of $name [get_property $cell ref_name]
        dict incr shared $name
        dict lappend unit_of_inst $name $end_unit
        if {![dict exists $worst_of_inst $name] || $slack < [dict get $worst_of_inst $name]} {
            dict set worst_of_inst $name $slack
        }
    }
}

# Each instance counts once, under the unit where most of its failing
# endpoints lie
set by_vt [dict create]
set by_unit [dict create]
dict for {name units} $unit_of_inst {
    set counts [dict create]
    foreach unit $units {
        dict incr counts $unit
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    dict incr by_unit $best
    dict incr by_vt [vt_of [dict get $master_of $name]]
}

set lines {}
lappend lines [format "database           %s" [file tail $::env(ECO_DB)]]
lappend lines [format "parasitics         %s" [file tail $::env(ECO_SPEF)]]
lappend lines [format "mode, corner       func, SS (slow libraries only)"]
lappend lines [format "period_ps          %s" $::env(ECO_PERIOD)]
lappend lines [format "wns_ps             %s" [ps $wns]]
lappend lines [format "tns_ps             %s" [ps $tns]]
lappend lines [format "failing_endpoints  %d" [llength $ends]]
lappend lines [format "instances_on_failing_paths %d" [dict size $shared]]
lappend lines ""
lappend lines "failing endpoints by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_end_unit] {
    lappend lines [format "  %-24s %6d" $unit $count]
}
lappend lines ""
lappend lines "failing endpoints by register (indices as *)"
foreach {register count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $by_end_register] 0 79] {
    lappend lines [format "  %-56s %6d" $register $count]
}
lappend lines ""
lappend lines "failing paths by start unit -> end unit"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $start_unit] {
    lappend lines [format "  %-40s %6d" $pair $count]
}
lappend lines ""
lappend lines "instances on failing paths by end unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
    lappend lines [format "  %-24s %6d" $unit $count]
}
lappend lines ""
lappend lines "instances on failing paths by threshold voltage"
foreach {vt count} [lsort -stride 2 -index 1 -integer -decreasing $by_vt] {
    lappend lines [format "  %-24s %6d" $vt $count]
}

# Distribution of sharing: how many instances lie on at least N failing paths
lappend lines ""
lappend lines "instances by failing endpoints through them (worst path of each endpoint)"
foreach at_least {1 2 5 10 20 50 100 200 500} {
    set count 0
    dict for {name paths} $shared {
        if {$paths >= $at_least} {
            incr count
        }
    }
    lappend lines [format "  at least %4d endpoints  %6d instances" $at_least $count]
}

lappend lines ""
lappend lines "instances shared by the most failing endpoints"
lappend lines [format "  %-48s %-28s %6s %9s" instance master paths worst_ps]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $shared]
foreach {name paths} [lrange $ranked 0 79] {
    set master [dict get $master_of $name]
    lappend lines [format "  %-48s %-28s %6d %9s" $name $master $paths [ps [dict get $worst_of_inst $name]]]
}

file mkdir [file dirname $::env(ECO_PATHS_REPORT)]
set handle [open $::env(ECO_PATHS_REPORT) w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_checks -path_delay max -group_path_count 10 -digits 1 >> $::env(ECO_PATHS_REPORT)

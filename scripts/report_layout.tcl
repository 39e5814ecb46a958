# =============================================================================
# report_layout.tcl - slack figures of a layout at the sign-off period
# =============================================================================

# PLACED_DB=build/tudela_ir/6_final.odb SPEF=build/tudela_ir/6_final.spef \
#     openroad -no_init -exit scripts/report_layout.tcl
# Without SPEF the parasitics are estimated from placement. A level with
# settings of its own runs it through flow/level.tcl, as make does.

source flow/settings.tcl
suppress_message STA 1212
open_stage $::env(PLACED_DB)
set block [ord::get_db_block]

# The clock is propagated once no flop hangs on the clock port itself
set clock_net [[$block findBTerm clk] getNet]
set ::clock_tree_built 1
foreach iterm [$clock_net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 0
        break
    }
}

# The period is the level's own: LAYOUT_PERIOD in ps, the sign-off period of
# the level's settings without it
set period_ps [expr {[info exists ::env(LAYOUT_PERIOD)] && $::env(LAYOUT_PERIOD) ne "" ?
                     $::env(LAYOUT_PERIOD) : $signoff_period_ps}]

# Parasitics come before the SDC, as in the sign-off command: the port
# budgets take as reference pin the register nearest the mean clock arrival,
# measured when the SDC is read. Read before the parasitics, the arrivals were
# those of unloaded wires, another register was taken, and the input paths of
# run r06 read 8.2 ps less slack than the command's.
source $platform_dir/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        error "no parasitics $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    set parasitics "extracted ([file tail $::env(SPEF)])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
read_constraints func $period_ps

# =============================================================================
# Figures
# =============================================================================

proc ps {seconds} {
    return [format "%.1f" [sta::time_sta_ui $seconds]]
}

set lines {}
lappend lines [format "database           %s" [file tail $::env(PLACED_DB)]]
lappend lines [format "parasitics         %s" $parasitics]
lappend lines [format "clocks             %s" [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
lappend lines [format "period_ps          %s" $period_ps]
lappend lines [format "wns_ps             %s" [ps [sta::worst_slack_cmd max]]]
lappend lines [format "tns_ps             %s" [ps [sta::total_negative_slack_cmd max]]]
lappend lines [format "instances_under_%dps %d" $slack_report_ps [near_critical_instances $slack_report_ps]]

file mkdir $report_dir
set report $report_dir/layout_[file rootname [file tail $::env(PLACED_DB)]].txt
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

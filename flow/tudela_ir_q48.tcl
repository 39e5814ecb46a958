# =============================================================================
# tudela_ir_q48.tcl - flow settings of the 48-queue derivative
# =============================================================================
# Read by flow/level.tcl right after the shared flow/settings.tcl, so that only
# what differs from the base is set here: the name, the period targets and the
# outline. Everything else (kit, pins, macro rows, power grid, scan chains,
# threads and the SDC with its values) is the base's.

set design_name tudela_ir_q48
set build_dir   [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/tudela_ir_q48"}]
set report_dir  $build_dir/reports
set queues      48

# =============================================================================
# Period targets
# =============================================================================

# Signed off at 800 MHz directly. The base's flow, which placed and repaired
# at 1,250 ps, ended 10 ps short of it after routing, with its worst paths in
# the state update that 48 queues do not shorten; the derivative is therefore
# synthesized, placed and repaired against 1,200 ps, the lead over sign-off
# that the base had, and its post-route repair at 1,200 ps keeps 50 ps of
# setup margin at 1,250 ps. Reports are also made at the sign-off period.
set synth_period_ps   1200
set target_period_ps  1200
set signoff_period_ps 1250

# SLVT stays below 22% of cells, so that a later speed ECO has room
set slvt_share_max    0.22

# =============================================================================
# Outline
# =============================================================================

# Core area = (cells after the tree and hold repair + taps + macros) / 0.53,
# from the derivative's first placed run (q01): 6,773 um2 of placed cells and
# 315 um2 more after the tree and hold repair, 123 um2 of taps and 2,809 um2 of
# macros give 18,905 um2, so 168.4 by 112.3 um at 1.5:1, which the rows round
# to 111.24 um (412 rows), leaving a logic channel of 40 um between the rows.
set placed_cell_area 6773.0
set tree_hold_area   315.0
set tap_area         123.0

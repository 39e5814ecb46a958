# =============================================================================
# level.tcl - runs a shared stage script for a level with settings of its own
# =============================================================================
# The stage scripts are shared by every level and read flow/settings.tcl
# first. For a level of its own (the 48-queue derivative), make runs this file
# in place of the stage script, with LEVEL_STAGE naming the stage script and
# LEVEL_SETTINGS the level's settings file. Each time a script reads
# flow/settings.tcl, the level's settings are read right after it, so that they
# take precedence while the shared files stay byte-unchanged. The released
# levels never run through this file.

foreach variable {LEVEL_STAGE LEVEL_SETTINGS} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "level.tcl: $variable is not set"
    }
    if {![file exists $::env($variable)]} {
        error "level.tcl: $variable names $::env($variable), which does not exist"
    }
}

rename ::source ::level_shared_source
proc ::source {args} {
    set code [catch {uplevel 1 [list ::level_shared_source {*}$args]} result options]
    if {$code == 0 && [lindex $args end] eq "flow/settings.tcl"} {
        set code [catch {uplevel #0 [list ::level_shared_source $::env(LEVEL_SETTINGS)]} result options]
        incr ::level_settings_read
    }
    return -options $options $result
}
set ::level_settings_read 0

source $::env(LEVEL_STAGE)
if {!$::level_settings_read} {
    error "level.tcl: $::env(LEVEL_STAGE) never read flow/settings.tcl, so the level's settings were not applied"
}

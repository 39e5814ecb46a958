# =============================================================================
# access.tcl - pins without access in an ECO round's detailed routing
# =============================================================================

# Sourced by each round script after flow/incremental.tcl, with eco_report
# set. When the detailed routing of reroute_changes stops on a pin without an
# access point (DRT-1231), reroute_changes takes the wires off that pin's net
# and routes again in the same session. A detailed routing started again in
# one session after DRT-1231 left violations: 131 and 137 in the post-route
# stage of run r13, and 10 after 64 iterations in ECO round 1 of run r14. So
# the round does not route again in its session: the nets of the pins named
# are added to ${eco_report}_access_nets.txt and the session ends with status
# 3. eco/run_round.sh then runs the round again in a new session, which takes
# the wires off the listed nets before its first detailed routing. The
# repairs run on one thread, so every session of a round makes the same
# changes before it routes.

set ::access_file  ${eco_report}_access_nets.txt
set ::access_calls 0
set ::access_log   $eco_report

# The first session of a round starts with no list
if {![info exists ::env(ECO_SESSION)] || $::env(ECO_SESSION) == 1} {
    file delete $::access_file
}

proc access_nets_listed {} {
    if {![file exists $::access_file]} {
        return {}
    }
    set handle [open $::access_file]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return [lsort -unique [lsearch -all -inline -not $names {}]]
}

# Nets of the pins that DRT-1231 names in the round's detailed routing logs
proc access_nets_found {block} {
    set names {}
    foreach log [glob -nocomplain ${::access_log}_detailed_*.log] {
        set handle [open $log]
        set text [read $handle]
        close $handle
        foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "detailed routing names an unknown pin $pin"
            }
            set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend names [[$iterm getNet] getName]
            }
        }
    }
    return [lsort -unique $names]
}

rename ::detailed_route ::access_detailed_route
proc ::detailed_route {args} {
    set block [ord::get_db_block]
    incr ::access_calls
    if {$::access_calls == 1} {
        set names [access_nets_listed]
        set nets {}
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "$::access_file names an unknown net $name"
            }
            lappend nets $net
        }
        puts "access: session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : 1}],\
            [destroy_wires $nets] of [llength $names] listed nets lose their wires before detailed routing"
        return [::access_detailed_route {*}$args]
    }
    # reroute_changes met DRT-1231 and would route again in this session
    set found [access_nets_found $block]
    if {![llength $found]} {
        error "detailed routing is started again, but no log names a pin without access"
    }
    set names [lsort -unique [concat [access_nets_listed] $found]]
    set handle [open $::access_file w]
    puts $handle [join $names \n]
    close $handle
    puts "access: DRT-1231 on [llength $found] nets ([join $found { }]), [llength $names] listed in\
        $::access_file; the round runs again in a new session"
    utl::teeFileEnd
    exit 3
}

# =============================================================================
# floorplan.tcl - outline, macro rows, pins and taps of tudela_ir
# =============================================================================

source flow/settings.tcl
suppress_message STA 1212
suppress_message PPL 70
set_stage_threads $thread_count

# =============================================================================
# Netlist and constraints
# =============================================================================

read_lef $tech_lef
foreach vt $vt_tags {
    read_lef [cell_lef $vt]
}
read_lef $macro_lef
read_kit_liberty
read_verilog $build_dir/1_synth.v
link_design $design_name

read_constraints $flow_mode
check_constrained $report_dir/2_1_floorplan_unconstrained.txt

# =============================================================================
# Outline
# =============================================================================

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_name} {
        lappend macros $inst
    }
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width  [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set macro_area   [expr {[llength $macros] * $macro_width * $macro_height}]

set core_area [expr {($placed_cell_area + $tree_hold_area + $tap_area + $macro_area) / $core_utilization}]
set core_width  [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]

# Height in rows of 8k + 4 (macro pins on track in both rows), width in sites
set rows [expr {8 * round(($core_height / $row_height - 4) / 8.0) + 4}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um (%d rows), %d macros" \
    $die_width $die_height $core_width $core_height $rows [llength $macros]]

# =============================================================================
# Macro rows
# =============================================================================

proc snap_up {value offset pitch} {
    return [expr {$offset + ceil(($value - $offset) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value offset pitch} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

# Queue macros first (west), then flow macros; half of each kind in the south
# row, the rest in the north row
set queue_macros {}
set flow_macros {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match -nocase $queue_macro_pattern $name]} {
        lappend queue_macros $name
    } elseif {[string match -nocase $flow_macro_pattern $name]} {
        lappend flow_macros $name
    } else {
        error "macro $name is neither a queue nor a flow macro"
    }
}
set queue_macros [lsort -dictionary $queue_macros]
set flow_macros  [lsort -dictionary $flow_macros]
set queue_half [expr {[llength $queue_macros] / 2}]
set flow_half  [expr {[llength $flow_macros] / 2}]
set south_row [concat [lrange $queue_macros 0 $queue_half-1] [lrange $flow_macros 0 $flow_half-1]]
set north_row [concat [lrange $queue_macros $queue_half end] [lrange $flow_macros $flow_half end]]

set macro_pitch [snap_up [expr {$macro_channel + $macro_width + $macro_keepout}] 0 $macro_grid]
set south_y $core_lly
set north_y [expr {$core_ury - $macro_height}]

foreach row [list $south_row $north_row] y [list $south_y $north_y] orient {R0 MX} {
    set slot 0
    foreach name $row {
        set x [expr {$core_llx + $macro_row_west + $slot * $macro_pitch}]
        set x [snap_up $x 0 $macro_grid]
        place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
        incr slot
    }
}
check_macros $block

# Keep-outs are hard blockages. Pin channels are soft ones: global placement
# keeps out, and the buffers that repair adds at the macro pins may go there.
set keepout [ord::microns_to_dbu $macro_keepout]
foreach inst $macros {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]
    set x1 [$box xMin]
    set x0 [expr {$x1 - [ord::microns_to_dbu $macro_channel]}]
    set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $blockage setSoft
}

set row_east 0
foreach inst $macros {
    set row_east [expr {max($row_east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}

# =============================================================================
# Pins
# =============================================================================

set ports {}
foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
}
set placed_ports {}

# Ports matching a list of patterns, in the order of the list and by bit
proc ports_in_order {patterns} {
    upvar ports ports placed_ports placed_ports
    set found {}
    foreach pattern $patterns {
        foreach port [lsort -dictionary [lsearch -all -inline -glob $ports $pattern]] {
            if {$port in $placed_ports} continue
            lappend found $port
            lappend placed_ports $port
        }
    }
    return $found
}

# West and east pins over the logic channel between the macro rows, on M4
# tracks, the group centred in the channel
set m4_offset 0.012
set m4_pitch  0.048
set channel_low  [expr {$core_lly + $macro_height + $macro_keepout}]
set channel_high [expr {$core_ury - $macro_height - $macro_keepout}]
foreach edge {west east} patterns [list $west_pins $east_pins] {
    set names [ports_in_order $patterns]
    set count [llength $names]
    set step [snap_down [expr {($channel_high - $channel_low) / $count}] 0 $m4_pitch]
    set y [snap_down [expr {($channel_low + $channel_high + ($count - 1) * $step) / 2}] $m4_offset $m4_pitch]
    set x [expr {$edge eq "west" ? 0 : $die_width}]
    foreach name $names {
        place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] \
            -pin_size [list $pin_length 0.024] -force_to_die_boundary
        set y [expr {$y - $step}]
    }
}

# Through bus: bit N at the same x on the north and south edges, from west to
# east in bit order, payload first
set m5_offset 0.012
set m5_pitch  0.048
set m7_offset 0.016
set m7_pitch  0.064
set band_east [expr {$die_width - $band_east_margin}]
set north_bus [ports_in_order $bus_north_pins]
set south_bus [ports_in_order $bus_south_pins]
if {[llength $north_bus] != [llength $south_bus]} {
    error "bus pins: [llength $north_bus] north against [llength $south_bus] south"
}
set pairs [expr {([llength $north_bus] + 1) / 2}]
set band_west [snap_down [expr {$band_east - $pairs * $band_pair_pitch}] $m7_offset $m7_pitch]
if {$band_west < $row_east + $macro_keepout} {
    error [format "bus band at x = %.3f um overlaps the macro rows ending at %.3f um" $band_west $row_east]
}
for {set bit 0} {$bit < [llength $north_bus]} {incr bit} {
    set pair_x [expr {$band_west + ($bit / 2) * $band_pair_pitch}]
    if {$bit % 2 == 0} {
        set layer M5
        set x [snap_down $pair_x $m5_offset $m5_pitch]
        set width 0.024
    } else {
        set layer M7
        set x [expr {$pair_x + $m7_pitch}]
        set width 0.032
    }
    place_pin -pin_name [lindex $north_bus $bit] -layer $layer -location [list $x $die_height] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
    place_pin -pin_name [lindex $south_bus $bit] -layer $layer -location [list $x 0] \
        -pin_size [list $width $pin_length] -force_to_die_boundary
}

# Bus clock and reset on the north edge just west of the band
set x [snap_down [expr {$band_west - 1.0}] $m5_offset $m5_pitch]
foreach name [ports_in_order $bus_clock_pins] {
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] \
        -pin_size [list 0.024 $pin_length] -force_to_die_boundary
    set x [expr {$x - 4 * $m5_pitch}]
}

set unplaced [lmap port $ports {expr {$port in $placed_ports ? [continue] : $port}}]
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# =============================================================================
# Taps
# =============================================================================

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# =============================================================================
# Database and report
# =============================================================================

set handle [open $report_dir/2_1_floorplan.txt w]
puts $handle [format "die_um        %.3f %.3f" $die_width $die_height]
puts $handle [format "core_um       %.3f %.3f" $core_width $core_height]
puts $handle [format "rows          %d" $rows]
puts $handle [format "band_um       %.3f %.3f" $band_west $band_east]
puts $handle [format "macro_rows_um %.3f %.3f" [expr {$core_llx + $macro_row_west}] $row_east]
foreach name [concat $south_row $north_row] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $handle [format "macro %-50s %-3s %.3f %.3f" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $handle

write_db $build_dir/2_1_floorplan.odb

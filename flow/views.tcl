# =============================================================================
# views.tcl - hand-off views of tudela_ir
# =============================================================================

source flow/settings.tcl
suppress_message STA 1212
set_stage_threads $thread_count

# The base's final database by default; VIEW_DB, VIEW_GDS and VIEW_DIR give
# another one, such as an ECO round, and VIEW_PERIOD its clk period in ps
set view_db     [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$build_dir/6_final.odb"}]
set view_gds    [expr {[info exists ::env(VIEW_GDS)] ? $::env(VIEW_GDS) : "$build_dir/6_final.gds"}]
set view_dir    [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$build_dir/views"}]
set view_period [expr {[info exists ::env(VIEW_PERIOD)] ? $::env(VIEW_PERIOD) : ""}]
set corners     {SS TT FF}
file mkdir $view_dir

# =============================================================================
# Liberty of one corner, in a session of its own
# =============================================================================

# With several corners loaded, write_timing_model gives the fast view the slow
# clock-to-output, which would hide hold misses at the top, so this script
# calls itself once for each corner with VIEW_CORNER set
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    read_db $view_db
    foreach vt $vt_tags {
        foreach lib [corner_libs $vt $corner] {
            read_liberty $lib
        }
    }
    read_liberty $macro_lib
    read_spef $view_dir/${design_name}_$corner.spef

    # write_timing_model counts the driving cell of the clock ports into every
    # arc, so the SDC is read with set_driving_cell left out
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_constraints func $view_period
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell

    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
        $view_dir/${design_name}_$corner.lib
    exit
}

# =============================================================================
# Abstract, netlist, parasitics and constraints
# =============================================================================

read_db $view_db
set block [ord::get_db_block]
file copy -force $view_gds $view_dir/$design_name.gds

write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef

# Fill and taps have no function, so the netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $view_dir/$design_name.v

# ASAP7 has one set of extraction rules, so every corner gets the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $view_dir/${design_name}_$corner.spef
}

# The constraints as the built tree resolves them, one file for each mode
foreach vt $vt_tags {
    foreach lib [corner_libs $vt TT] {
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_spef $view_dir/${design_name}_TT.spef
set ::clock_tree_built 1
foreach mode {func shift} {
    read_constraints $mode $view_period
    write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
}

# =============================================================================
# Pin order
# =============================================================================

set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
exec env PIN_DB=$view_db PIN_ORDER=$view_dir/$design_name.pins \
    $openroad -no_init -no_splash -exit scripts/write_pin_order.tcl >@ stdout 2>@ stderr

# =============================================================================
# Liberty, one session a corner
# =============================================================================

foreach corner $corners {
    exec env VIEW_CORNER=$corner $openroad -no_init -no_splash -exit flow/views.tcl >@ stdout 2>@ stderr
}

set missing {}
foreach view [concat [list $design_name.gds $design_name.lef $design_name.v $design_name.pins] \
        [lmap corner $corners {format "%s_%s.lib" $design_name $corner}] \
        [lmap corner $corners {format "%s_%s.spef" $design_name $corner}] \
        [lmap mode {func shift} {format "%s_%s.sdc" $design_name $mode}]] {
    if {![file exists $view_dir/$view] || ![file size $view_dir/$view]} {
        lappend missing $view
    }
}
if {[llength $missing]} {
    error "views missing or empty: $missing"
}
puts "views in $view_dir: [lsort [glob -tails -directory $view_dir *]]"

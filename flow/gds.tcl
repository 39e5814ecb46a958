# =============================================================================
# gds.tcl - GDS of a routed DEF
# =============================================================================

# Streams DEF to GDS with the kit's cell layouts. The platform's layer map
# and reader options get a run-time copy with absolute LEF paths: relative
# ones count from the DEF's folder, and a DEF streamed from elsewhere then
# loses its vias with only a warning.
proc write_gds {def gds work_dir} {
    set handle [open $::platform_dir/KLayout/asap7.lyt]
    set technology [read $handle]
    close $handle
    set lefs [list $::tech_lef {*}[lmap vt $::vt_tags {cell_lef $vt}] $::macro_lef]
    set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
    if {![regsub {<lef-files>.*?</lef-files>} $technology $entries technology]} {
        error "no lef-files entry in $::platform_dir/KLayout/asap7.lyt"
    }
    set layer_file $work_dir/klayout.lyt
    set handle [open $layer_file w]
    puts -nonewline $handle $technology
    close $handle

    # The fakeregfile macro ships no layout, so its cell stays empty
    set cell_gds [lmap vt $::vt_tags {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $::platform_dir $vt}]
    exec env GDS_ALLOW_EMPTY=$::macro_name klayout -zz \
        -rd design_name=$::design_name \
        -rd in_def=$def \
        -rd in_files=[join $cell_gds " "] \
        -rd seal_file= \
        -rd out_file=$gds \
        -rd tech_file=$layer_file \
        -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}

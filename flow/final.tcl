# Finished layout and hand-off views
source [file dirname [info script]]/settings.tcl

# A timing view is written in a session that loads its own corner alone,
# because with both corners loaded the fast view takes the slow corner's
# clock-to-output and hides hold misses at the next level. The hand-off
# views run this branch once a level and corner, with the level's SDC.
set view_corner [setting VIEW_CORNER ""]
if {$view_corner ne ""} {
    # The extraction has one model, so the typical view reads the slow
    # corner's SPEF, which is the same file as the fast one.
    array set view_spef {slow slow typ slow fast fast}
    read_db $layout_dir/final.odb
    define_corners $view_corner
    foreach lib $lib_files($view_corner) { read_liberty -corner $view_corner $lib }
    set ::clock_tree_built 1
    read_constraints
    read_spef -corner $view_corner $layout_dir/final_$view_spef($view_corner).spef
    write_timing_model -corner $view_corner -library_name [setting VIEW_LIBRARY ${top}_$view_corner] \
        [setting VIEW_FILE $layout_dir/final_$view_corner.lib]
} else {
    read_db $layout_dir/6_eco.odb
    read_libraries
    set ::clock_tree_built 1
    read_timing_modes
    set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules

    # checks
    global_connect
    check_placement -verbose
    check_antennas

    # database, DEF and netlists
    save_stage final
    write_verilog -include_pwr_gnd \
        -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} \
        $layout_dir/final_supplies.v
    write_sdc -mode func $layout_dir/final_func.sdc
    foreach {mode sdc corners} $timing_modes {
        write_sdc -mode $mode $layout_dir/final_$mode.sdc
    }
    write_abstract_lef $layout_dir/final.lef

    # The kit's extraction rules hold one model, so both corners take the same
    # SPEF. Sign-off applies its own RC spread per corner.
    extract_parasitics
    write_spef $layout_dir/extracted.spef
    set dropped [drop_pad_pin_capacitance $layout_dir/extracted.spef $layout_dir/final_slow.spef all]
    puts [format "extraction: %d port nets without pad pin capacitance (%.3f pF taken off)" {*}$dropped]
    file delete $layout_dir/extracted.spef
    file copy -force $layout_dir/final_slow.spef $layout_dir/final_fast.spef
    read_spef $layout_dir/final_slow.spef

    report_stage final
    report_clock_skew
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
    report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators

    # picture, drawn from the DEF without the window
    exec env QT_QPA_PLATFORM=offscreen DEF_FILE=$layout_dir/final.def IMAGE_FILE=$layout_dir/final.png \
        openroad -no_splash -exit [file dirname [info script]]/picture.tcl > $layout_dir/final_picture.log 2>@1
    puts "wrote $layout_dir/final.png"
}

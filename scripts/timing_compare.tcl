# Endpoint slacks and chosen paths of the routed layout, to set the flow's timing beside sign-off's

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# LOADED "slow fast" and SPEF_SCOPE all time as the flow does, with both corners
# in one session and one SPEF for both. IO_VIEWS picks the platform's or the kit's
# pad Liberty, and WIRE_RC sources the platform's layer RC after the SDC.
set layout [setting LAYOUT build/layout/final.def]
set corner [setting CORNER slow]
set loaded [setting LOADED $corner]
set spef [setting SPEF ""]
set spef_scope [setting SPEF_SCOPE corner]
set io_views [setting IO_VIEWS kit]
set wire_rc [setting WIRE_RC 0]
set paths [setting PATHS ""]
set out [setting OUT build/timing_compare]
set sdc_files [setting SDC_FILES constraints/func.sdc]

if {$spef eq "" || ![file exists $spef]} { error "SPEF is not set or not found: '$spef'" }
if {$corner ni $loaded} { error "corner $corner is not among the loaded corners ($loaded)" }
file mkdir $out

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set io_dir [expr {$io_views eq "platform" ? "$platform_dir/lib" : "$kit_dir/sg13g2_io/lib"}]
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $io_dir/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $io_dir/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend lib_files(slow) $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend lib_files(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# layout
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
                     $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef] { read_lef $lef }
    foreach master $sram_masters { read_lef $kit_dir/sg13g2_sram/lef/$master.lef }
    read_def $layout
}

# libraries, one corner or several in one session
if {[llength $loaded] > 1} {
    define_corners {*}$loaded
    foreach name $loaded {
        foreach lib $lib_files($name) { read_liberty -corner $name $lib }
    }
    set scope [list -corner $corner]
} else {
    foreach lib $lib_files($corner) { read_liberty $lib }
    set scope {}
}

# constraints and parasitics
set ::clock_tree_built 1
foreach sdc $sdc_files { read_sdc $sdc }
if {$wire_rc} { source $platform_dir/setRC.tcl }
if {$spef_scope eq "all" || [llength $loaded] == 1} {
    read_spef $spef
} else {
    read_spef -corner $corner $spef
}

# every endpoint's worst path, setup and hold
foreach {side word} {max setup min hold} {
    # An endpoint can end paths in two groups: keep its worst.
    set worst {}
    foreach path [find_timing_paths -path_delay $side {*}$scope -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {[dict exists $worst $endpoint] && [lindex [dict get $worst $endpoint] 0] <= $slack} continue
        dict set worst $endpoint [list $slack [get_full_name [get_property $path startpoint]]]
    }
    set rows {}
    dict for {endpoint entry} $worst {
        lassign $entry slack startpoint
        lappend rows [list [format %.4f $slack] $endpoint $startpoint]
    }
    set rows [lsort -real -index 0 $rows]
    if {![llength $rows]} { error "no $word paths found" }
    set file [open $out/endpoints_$word.tsv w]
    foreach row $rows { puts $file [join $row \t] }
    close $file

    puts "$word, 10 worst endpoints at $corner"
    foreach row [lrange $rows 0 9] { puts [format "  %8.4f  %s  from %s" {*}$row] }
    puts [format "worst %s %.4f ns, %d endpoints" $word [lindex $rows 0 0] [llength $rows]]
}

# chosen paths in full
set report [open $out/paths.rpt w]
close $report
foreach {from to} $paths {
    foreach side {max min} {
        report_checks -path_delay $side {*}$scope -from $from -to $to -format full_clock_expanded \
            -fields {slew cap input_pin fanout} -digits 4 >> $out/paths.rpt
    }
}

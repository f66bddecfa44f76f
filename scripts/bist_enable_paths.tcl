# Paths from mbist to the SRAMs' BIST_EN pins in bist mode, one corner a session

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set layout_dir [setting LAYOUT_DIR build/layout]
set corner [setting CORNER slow]
set sdc [setting SDC constraints/bist.sdc]

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lib_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lib_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend lib_files(slow) $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend lib_files(fast) $kit_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# layout, views, constraints and wires
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
                 $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef] { read_lef $lef }
foreach master $sram_masters { read_lef $kit_dir/sg13g2_sram/lef/$master.lef }
read_def $layout_dir/final.def
foreach lib $lib_files($corner) { read_liberty $lib }
set ::clock_tree_built 1
read_sdc $sdc
read_spef $layout_dir/final_$corner.spef

# every BIST_EN pin, with its worst path or none
set pins [get_pins {u_core.*u_ram/A_BIST_EN u_core.u_fifo.u_ram/B_BIST_EN}]
puts "bist_enable_paths: [llength $pins] BIST_EN pins, corner $corner, constraints $sdc"
set timed 0
foreach pin $pins {
    set name [get_full_name $pin]
    set paths [find_timing_paths -path_delay max -to $pin -unconstrained]
    if {![llength $paths]} {
        puts [format "  %-48s no path" $name]
        continue
    }
    set path [lindex $paths 0]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set slack [get_property $path slack]
    if {$slack eq "INF" || $required eq "INF" || $required eq ""} {
        puts [format "  %-48s unconstrained, arrival %.3f ns" $name $arrival]
    } else {
        incr timed
        puts [format "  %-48s arrival %.3f required %.3f slack %+.3f ns" $name $arrival $required $slack]
    }
}
puts "bist_enable_paths: $timed of [llength $pins] pins timed"

report_checks -path_delay max -to $pins -unconstrained -format full_clock_expanded -fields {slew cap fanout} -digits 3

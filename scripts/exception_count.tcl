# Endpoints that each timing exception of the constraints matches, mode by mode

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set modes {func shift bist}
set layout [setting LAYOUT build/layout/final.def]
set out [setting OUT build/exceptions]
set mode [setting MODE ""]
file mkdir $out

# Without MODE, one session for each mode and then the table over all of them.
# SDC replaces constraints/MODE.sdc for a single mode.
if {$mode eq ""} {
    foreach name $modes {
        file delete $out/$name.tsv
        if {[catch {exec env MODE=$name LAYOUT=$layout OUT=$out [info nameofexecutable] -no_splash -exit \
                        [info script] > $out/$name.log 2>@1} message]} {
            error "mode $name failed, see $out/$name.log: $message"
        }
        if {![file exists $out/$name.tsv]} { error "mode $name wrote no table, see $out/$name.log" }
    }

    set rows {}
    set total 0
    foreach name $modes {
        set file [open $out/$name.tsv]
        foreach line [split [string trim [read $file]] \n] {
            set fields [split $line \t]
            lappend rows [linsert $fields 0 $name]
            if {[lindex $fields 0] eq "timed"} continue
            if {[lindex $fields 1] in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
                incr total [lindex $fields 3]
            }
        }
        close $file
    }
    set summary [open $out/exceptions.tsv w]
    puts $summary [join {mode site command side endpoints same_clock crossing unclocked} \t]
    foreach row $rows {
        puts $summary [join $row \t]
        puts [format "%-6s %-26s %-20s %-4s %6s %6s %6s %6s" {*}[lrange [concat $row {"" "" "" "" "" "" ""}] 0 7]]
    }
    close $summary
    puts "path exceptions, endpoints summed over modes: $total"
    puts "wrote $out/exceptions.tsv"
    exit 0
}

# kit views, slow corner
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
                     $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef] { read_lef $lef }
    foreach master $sram_masters { read_lef $kit_dir/sg13g2_sram/lef/$master.lef }
    read_def $layout
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters { read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }

# Record each exception with the file and line it comes from. The SDC is sourced
# rather than read with read_sdc, so that the frames keep their lines.
set exceptions {}
proc record {command args} {
    set frame [info frame -1]
    set site ?
    if {[dict exists $frame file]} { set site [file tail [dict get $frame file]]:[dict get $frame line] }
    lappend ::exceptions [list $site $command $args]
    # The timer leaves a false path out of its search altogether, which would leave
    # nothing to count, so false paths are recorded here and not applied.
    if {$command eq "set_false_path"} return
    tailcall ::real_$command {*}$args
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis
                 set_disable_timing set_clock_groups} {
    rename ::$command ::real_$command
    interp alias {} ::$command {} ::record $command
}

set ::clock_tree_built 1
source [setting SDC constraints/$mode.sdc]
if {![llength $exceptions]} { error "no exception read in mode $mode" }

# clocks at each register's and macro's clock pins, by instance
set register_clocks {}
foreach clock_pin [all_registers -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $clock_pin]]
    foreach clock [get_property $clock_pin clocks] { dict lappend register_clocks $instance [get_name $clock] }
}

proc clocks_of_register {pin} {
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::register_clocks $instance]} { return {} }
    return [lsort -unique [dict get $::register_clocks $instance]]
}

# which endpoints a path exception matches, and between which clocks
proc match {command arguments} {
    set filters {}
    set sides {max min}
    set value_taken [expr {$command in {set_max_delay set_min_delay set_multicycle_path}}]
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -- $word {
            -from - -to - -through { lappend filters $word [lindex $arguments [incr at]] }
            -setup { set sides max }
            -hold { set sides min }
            -ignore_clock_latency - -start - -end - -reset_path {}
            -comment { incr at }
            default {
                if {$value_taken && [string is double -strict $word]} { set value_taken 0; continue }
                error "exception option not handled here: $word"
            }
        }
    }
    if {$command eq "set_max_delay"} { set sides max }
    if {$command eq "set_min_delay"} { set sides min }
    if {$command eq "set_multicycle_path" && $sides eq {max min}} { set sides max }
    if {![llength $filters]} { error "$command without -from, -to or -through is a blanket" }

    set results {}
    foreach side $sides {
        set seen {}
        foreach path [find_timing_paths -path_delay $side {*}$filters -unconstrained -group_path_count 10000000 -endpoint_path_count 8] {
            set endpoint [get_property $path endpoint]
            set launch [get_property $path startpoint_clock]
            set launch [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_name $launch]}]
            if {[sta::pin_direction $endpoint] eq "output" && [$endpoint is_top_level_port]} {
                set capture {}
            } else {
                set capture [clocks_of_register $endpoint]
            }
            set key [get_full_name $endpoint]
            if {$launch eq "" || ![llength $capture]} {
                set kind unclocked
            } elseif {$launch in $capture} {
                set kind same_clock
            } else {
                set kind crossing
            }
            dict set seen $key $kind 1
        }
        set counts [dict create same_clock 0 crossing 0 unclocked 0]
        dict for {key kinds} $seen {
            foreach kind [dict keys $kinds] { dict incr counts $kind }
        }
        lappend results [list $side [dict size $seen] {*}[dict values $counts]]
    }
    return $results
}

proc timed_endpoints {} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint] {
        dict set names [get_full_name [get_property $path endpoint]] 1
    }
    return $names
}

# Endpoints that a case analysis holds at a constant: the constant pins reached from
# its own pins through nets and through cells whose outputs it fixes. The timer's
# fanout search stops at the pads, so the netlist is walked here.
set endpoint_pins {}
foreach pin [all_registers -data_pins] { dict set endpoint_pins [get_full_name $pin] 1 }

proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

proc held {arguments} {
    set queue {}
    foreach object [lindex $arguments end] {
        if {![string match */* [get_full_name $object]]} {
            foreach pin [get_pins -quiet -of_objects [get_nets [get_name $object]]] { lappend queue $pin }
        } else {
            lappend queue $object
        }
    }
    set seen {}
    set count 0
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set name [get_full_name $pin]
        if {[dict exists $seen $name] || ![constant $pin]} continue
        dict set seen $name 1
        if {[get_property $pin direction] ne "input"} continue
        if {[dict exists $::endpoint_pins $name]} { incr count; continue }
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {![constant $output]} continue
            set net [get_nets -quiet -of_objects $output]
            if {$net eq ""} continue
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] { lappend queue $load }
        }
    }
    return $count
}

set table [open $out/$mode.tsv.part w]
set timed [timed_endpoints]
puts $table [join [list timed "" "" [dict size $timed]] \t]
foreach exception $exceptions {
    lassign $exception site command arguments
    if {$command eq "set_case_analysis"} {
        puts $table [join [list $site $command held [held $arguments]] \t]
    } elseif {$command in {set_disable_timing set_clock_groups}} {
        puts $table [join [list $site $command "" ""] \t]
    } else {
        foreach result [match $command $arguments] {
            puts $table [join [list $site $command {*}$result] \t]
        }
    }
}
close $table
file rename -force $out/$mode.tsv.part $out/$mode.tsv
puts "mode $mode: [llength $exceptions] exceptions, [dict size $timed] timed endpoints, wrote $out/$mode.tsv"

# Route of the nets that the scan-shift gates changed, every other net held
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/wires.tcl
set stage_start [clock seconds]

# The scratch session routes the changed nets and writes their wires.
if {[catch {exec [info nameofexecutable] -no_splash -threads $threads -exit \
                [file dirname [info script]]/route_scratch.tcl > $layout_dir/6_eco_scratch.log 2>@1}]} {
    puts [exec tail -n 20 $layout_dir/6_eco_scratch.log]
    error "route: the scratch session failed"
}
puts [exec grep {^route_scratch:} $layout_dir/6_eco_scratch.log]

read_db $layout_dir/1_patch.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gates and the 1.0 lengths of the changed nets
set gates {}
set length_before [dict create]
set channel [open $layout_dir/1_patch_gates.txt]
while {[gets $channel line] >= 0} {
    switch -- [lindex $line 0] {
        gate { lappend gates [lrange $line 1 end] }
        net { dict set length_before [lindex $line 1] [lindex $line 2] }
    }
}
close $channel

proc layer_lengths {net} {
    set lengths [dict create]
    foreach group [wire_groups [wire_items $net]] {
        set points [lmap item $group {
            if {[lindex $item 0] ni {point point_ext}} continue
            lrange $item 2 3
        }]
        for {set index 1} {$index < [llength $points]} {incr index} {
            lassign [lindex $points [expr {$index - 1}]] x1 y1
            lassign [lindex $points $index] x2 y2
            dict incr lengths [lindex $group 0 1] [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        }
    }
    return $lengths
}

# splice
set upper_before [dict create]
set kept_layers [dict create]
dict for {name length} $length_before {
    set net [$block findNet $name]
    dict set upper_before $name [upper_items $net]
    dict for {layer length} [layer_lengths $net] { dict incr kept_layers $layer $length }
}
set spliced 0
set channel [open $layout_dir/6_eco_wires.txt]
while {[gets $channel line] >= 0} {
    lassign $line name items
    if {![dict exists $length_before $name]} { error "route: $name was not changed by the patch" }
    write_wire [$block findNet $name] $items
    incr spliced
}
close $channel
if {$spliced != [dict size $length_before]} {
    error "route: $spliced routed nets for [dict size $length_before] changed ones"
}

# checks on the whole chip
set faults 0
dict for {name length} $length_before {
    if {[upper_items [$block findNet $name]] ne [dict get $upper_before $name]} {
        puts "route: upper wiring of $name changed"
        incr faults
    }
}
set wiring_faults [check_wiring]
drt::check_drc -output_file $layout_dir/6_eco_check_drc.rpt
set channel [open $layout_dir/6_eco_check_drc.rpt]
set markers [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas]
puts "route: $wiring_faults wiring faults, $markers DRC markers, $antennas antenna violations"
if {$faults || $wiring_faults || $markers || $antennas} { error "route: the spliced layout is not clean" }

# wire table: routed length against 1.0 for the nets of each gate
proc routed_length {name} {
    set block [ord::get_db_block]
    set wire [[$block findNet $name] getWire]
    expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}
}
set table [list [format "%-58s %-24s %-42s %-10s %5s %9s %9s" pin net cells tap loads "est. um" "routed um"]]
set gate_nets {}
set total_estimate 0.0
set total_routed 0.0
foreach gate $gates {
    lassign $gate pin net cells tap loads estimate nets
    set routed 0.0
    foreach name $nets {
        set routed [expr {$routed + [routed_length $name] - [dict get $length_before $name]}]
        lappend gate_nets $name
    }
    lappend table [format "%-58s %-24s %-42s %-10s %5d %9.1f %9.1f" $pin $net [join $cells ,] $tap $loads $estimate $routed]
    set total_estimate [expr {$total_estimate + $estimate}]
    set total_routed [expr {$total_routed + $routed}]
}
set ties 0.0
dict for {name length} $length_before {
    if {$name in $gate_nets} continue
    set ties [expr {$ties + [routed_length $name] - $length}]
}
lappend table [format "%-58s %-24s %-42s %-10s %5s %9s %9.1f" "spare ties" "" "" "" "" "" $ties]
lappend table [format "%-58s %-24s %-42s %-10s %5s %9.1f %9.1f" total "" "" "" "" $total_estimate [expr {$total_routed + $ties}]]
set channel [open $layout_dir/6_eco_gates.txt w]
puts $channel [join $table \n]
close $channel
puts \n[join $table \n]

# new wire by layer
set new_layers [dict create]
dict for {name length} $length_before {
    dict for {layer length} [layer_lengths [$block findNet $name]] { dict incr new_layers $layer $length }
}
puts "\nnew wire by layer, um"
foreach layer [lsort [dict keys $new_layers]] {
    set kept [expr {[dict exists $kept_layers $layer] ? [dict get $kept_layers $layer] : 0}]
    puts [format "  %-10s %8.1f" $layer [expr {([dict get $new_layers $layer] - $kept) / double($dbu)}]]
}
puts "stage time [expr {[clock seconds] - $stage_start}] s"

save_stage 6_eco

# timing on extracted wires
read_libraries
set ::clock_tree_built 1
read_timing_modes
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_for_timing
report_stage 6_eco
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators

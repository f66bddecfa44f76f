# Timing and electrical ECO on the routed database, timed on extracted wires
source [file dirname [info script]]/settings.tcl

read_db $layout_dir/5_route.odb
read_libraries
set ::clock_tree_built 1
read_timing_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
set stage_start [clock seconds]

extract_for_timing
report_stage 6_eco_start

# Placement and connections before the repair, to find what it changes
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_slack_margin

# Unchanged cells are locked while legalising, so that only new, resized and
# moved cells find new sites.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Wires of every net whose pins changed or moved are taken out for the router.
set touched_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set touched_cells $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $touched_cells [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {!$touched} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
puts "eco: [dict size $touched_cells] cells changed, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $layout_dir/congestion_eco.rpt

repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_route -output_drc $layout_dir/eco_drc.rpt -droute_end_iter $droute_iterations \
    -or_seed $route_seed -verbose 1
check_antennas

# fill
filler_placement $filler_cells
global_connect
check_placement -verbose
puts "stage time [expr {[clock seconds] - $stage_start}] s"

save_stage 6_eco

extract_for_timing
report_stage 6_eco
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators

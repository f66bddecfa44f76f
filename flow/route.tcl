# Global route, repair on its wires, antennas, filler cells and detailed route
source [file dirname [info script]]/settings.tcl

read_db $layout_dir/4_cts.odb
read_libraries
set ::clock_tree_built 1
read_timing_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_start [clock seconds]

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $layout_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repair.rpt

estimate_parasitics -global_routing
report_stage 5_global_route_repair

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas

# Plain filler cells only, because the kit's decap cells break M1.b.
filler_placement $filler_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $layout_dir/route_drc.rpt -droute_end_iter $droute_iterations \
    -or_seed $route_seed -verbose 1
check_antennas
puts "stage time [expr {[clock seconds] - $stage_start}] s"

save_stage 5_route

# timing on extracted wires, after saving, since extraction drops the router's patches
set_extraction_rules_file $platform_dir/IHP_rcx_patterns.rules
extract_for_timing
report_stage 5_route
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators

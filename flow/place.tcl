# Placement with the scan stitch and repair at the slow corner
source [file dirname [info script]]/settings.tcl

read_db $layout_dir/2_pdn.odb
read_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# first spread, to order the chains by location
global_placement -density $place_density -skip_routability
source [file dirname [info script]]/scan_stitch.tcl
global_connect

if {$timing_driven} {
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_slack_margin
source [file dirname [info script]]/spare_cells.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
write_spare_report $layout_dir/spare_cells.txt

# reports at the slow corner
estimate_parasitics -placement
report_design_area
# Setup slack over both corners is the slow corner's.
report_worst_slack -max
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout}
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators

save_stage 3_place

# Clock trees, then timing repair against the propagated clocks
source [file dirname [info script]]/settings.tcl

read_db $layout_dir/3_place.odb
read_libraries
read_timing_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set stage_start [clock seconds]

# trees, with the SRAM clock pins off the nets until the register tree stands
set sram_clock_step detach
source [file dirname [info script]]/sram_clocks.tcl
set_max_transition -clock_path $cts_max_slew [all_clocks]
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_buffer $cts_leaf_buffer \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew
report_cts

# SRAM clock branches, timed on the built tree
set ::clock_tree_built 1
read_timing_modes
estimate_parasitics -placement
set sram_clock_step attach
source [file dirname [info script]]/sram_clocks.tcl

# A register clock pin fed straight by a pad, a mux or other logic gets a
# buffer, because the tree builder leaves nets of a few sinks unbuffered and
# sign-off wants a built tree on every clock.
set clock_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_slgcp_* sg13g2_lgcp_*}
set unbuffered {}
foreach pin [all_registers -clock_pins] {
    # spare flops have their clock tied low
    if {[string match spare_* [get_full_name $pin]]} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell ""
    if {[llength $driver]} {
        set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    }
    set buffered 0
    foreach pattern $clock_cells {
        if {[string match $pattern $driver_cell]} { set buffered 1 }
    }
    if {!$buffered} { dict lappend unbuffered [get_full_name $net] [get_full_name $pin] }
}
dict for {net pins} $unbuffered {
    puts "cts: buffering $net ([llength $pins] clock pins)"
    insert_buffer -net $net -buffer_cell $cts_leaf_buffer \
        -buffer_name ${net}_buffer -net_name ${net}_buffered
}

# Constraints again with the built tree, so that port budgets follow its latency
set ::clock_tree_built 1
read_timing_modes

estimate_parasitics -placement
report_stage 4_cts_tree
report_clock_latency
report_clock_skew

# repair
repair_design
repair_timing -setup -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow
report_checks -path_delay min -scenes fast
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
puts "stage time [expr {[clock seconds] - $stage_start}] s"

save_stage 4_cts

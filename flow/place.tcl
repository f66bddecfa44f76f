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

source [file dirname [info script]]/reset_tree.tcl

# Registers of one clock gate pulled within a radius of their median, so that
# the gated branch stays short
if {$register_group_radius > 0} {
    set radius [ord::microns_to_dbu $register_group_radius]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
        set registers {}
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend registers [$iterm getInst]
        }
        if {[llength $registers] < 2} continue
        set xs [lsort -integer [lmap register $registers { lindex [$register getLocation] 0 }]]
        set ys [lsort -integer [lmap register $registers { lindex [$register getLocation] 1 }]]
        set middle [expr {[llength $registers] / 2}]
        set center_x [lindex $xs $middle]
        set center_y [lindex $ys $middle]
        foreach register $registers {
            lassign [$register getLocation] x y
            set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
            if {$distance <= $radius} continue
            set scale [expr {double($radius) / $distance}]
            $register setLocation [expr {round($center_x + ($x - $center_x) * $scale)}] \
                [expr {round($center_y + ($y - $center_y) * $scale)}]
            incr moved
        }
    }
    puts "register groups: $moved registers pulled within $register_group_radius um of their gate's median"
}

# Clock gates to the centres of their registers. Placement left them about
# 220 um from there (median, 370 um at most), each with a long first wire in
# the branch of the tree behind it. Legalizing moves most of them a few um.
set gate_offsets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
    lappend gate_offsets [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
}
if {[llength $gate_offsets]} {
    set gate_offsets [lsort -real $gate_offsets]
    puts [format "clock gates: %d moved to the centres of their registers, from %.0f um (median) and %.0f um (most) away" \
              [llength $gate_offsets] [lindex $gate_offsets [expr {[llength $gate_offsets] / 2}]] [lindex $gate_offsets end]]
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
report_reset_trees

save_stage 3_place

# Floorplan with the die width from the south pad row and the 1.x core height
source [file dirname [info script]]/settings.tcl

foreach lef $lef_files { read_lef $lef }
read_libraries
read_verilog $netlist
link_design $top

# scan twins before the grid is built
source [file dirname [info script]]/scan_swap.tcl

# measured area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    switch -glob [$master getType] {
        BLOCK* { set macro_area [expr {$macro_area + $area}] }
        CORE* { set cell_area [expr {$cell_area + $area}] }
    }
}

# core and die
# The core edges sit on the site and row grid, so nothing is lost to snapping.
set core_left [expr {ceil(($pad_ring_depth + $core_margin) / $site_width) * $site_width}]
set core_right [expr {floor(($die_width - $pad_ring_depth - $core_margin) / $site_width) * $site_width}]
set core_bottom [expr {ceil(($pad_ring_depth + $core_margin) / $row_height) * $row_height}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_rows * $row_height}]
set core_top [expr {$core_bottom + $core_height}]
set die_height [expr {ceil(($core_top + $pad_ring_depth + $core_margin) / 10.0) * 10}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um, %.1f%% before repair" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cell grid
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file dirname [info script]]/pads.tcl
source [file dirname [info script]]/macros.tcl

save_stage 1_floorplan

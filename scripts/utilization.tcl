# Core utilization of the routed chip in the 1.x core, at most 54% (router, -exit)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set def_file [setting DEF_FILE $layout_dir/final.def]
set high 0.54

if {[catch {
    foreach lef $lef_files { read_lef $lef }
    read_def $def_file
} message]} {
    puts "utilization: cannot read $def_file: $message"
    exit 1
}
set block [ord::get_db_block]
proc um2 {width height} { expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]} }

# Area by kind. Fill, decap, tap and antenna cells carry no logic and are
# left out, pads and the bond pads lie outside the core.
array set area {logic 0.0 macro 0.0 physical 0.0 outside 0.0}
array set count {logic 0 macro 0 physical 0 outside 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        set kind macro
    } elseif {![string match CORE* $type] && ![string match ENDCAP* $type]} {
        set kind outside
    } elseif {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
              [regexp {^sg13g2_(fill|decap|tap|antenna)} [$master getName]]} {
        set kind physical
    } else {
        set kind logic
    }
    set area($kind) [expr {$area($kind) + [um2 [$master getWidth] [$master getHeight]]}]
    incr count($kind)
}

set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
if {$core_area <= 0 || !$count(logic) || !$count(macro)} {
    puts "utilization: FAIL, core $core_area um2, $count(logic) cells, $count(macro) macros in $def_file"
    exit 1
}
set utilization [expr {($area(logic) + $area(macro)) / $core_area}]

puts [format "core       %10.0f um2" $core_area]
puts [format "cells      %10.0f um2  %6d" $area(logic) $count(logic)]
puts [format "macros     %10.0f um2  %6d" $area(macro) $count(macro)]
puts [format "left out   %10.0f um2  %6d  fill, decap and antenna cells" $area(physical) $count(physical)]
set passed [expr {$utilization <= $high}]
puts [format "utilization: %s, %.1f%% of the core (at most %.0f%%, reported as it falls in the 1.x core)" \
    [expr {$passed ? "pass" : "FAIL"}] [expr {100 * $utilization}] [expr {100 * $high}]]
exit [expr {$passed ? 0 : 1}]

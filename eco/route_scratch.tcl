# Scratch routing session for the ECO, started by route.tcl
#
# Every net but the changed ones is made special, with its wiring as special
# wires, so that the router can neither move nor reroute it. The changed nets
# are routed and their wires written to a list that route.tcl splices into the
# patched database. The session reads the DEF, since its database is thrown
# away.
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/wires.tcl

set eco_layers Metal2-Metal4

foreach lef $lef_files { read_lef $lef }
read_def $layout_dir/1_patch.def
set block [ord::get_db_block]

# changed nets, from the patch
set changed {}
set channel [open $layout_dir/1_patch_gates.txt]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "net"} { lappend changed [lindex $line 1] }
}
close $channel

# upper wiring of the changed nets, which the route must leave as it is
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route_scratch: no net $name" }
    dict set upper_before $name [upper_items $net]
}

# Hold every other net. The shapes of a net with a non-default rule (the
# clock trees) are widened by the rule's extra spacing, because a special
# wire carries only the layer's own spacing.
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 0 }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { return 0 }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

set held 0
set shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $changed} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "route_scratch: [$net getName] has pins but no wiring"
        }
    } else {
        set swire [odb::dbSWire_create $net ROUTED]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
                foreach via_box [$via getBoxes] {
                    set layer [$via_box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                    set extra [extra_spacing $net $layer]
                    if {$extra == 0} continue
                    odb::dbSBox_create $swire $layer [expr {$x + [$via_box xMin] - $extra}] \
                        [expr {$y + [$via_box yMin] - $extra}] [expr {$x + [$via_box xMax] + $extra}] \
                        [expr {$y + [$via_box yMax] + $extra}] NONE
                }
            } else {
                set layer [$shape getTechLayer]
                set extra [extra_spacing $net $layer]
                odb::dbSBox_create $swire $layer [expr {[$shape xMin] - $extra}] [expr {[$shape yMin] - $extra}] \
                    [expr {[$shape xMax] + $extra}] [expr {[$shape yMax] + $extra}] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "route_scratch: $held nets held with $shapes shapes, [llength $changed] nets to route"

# The held wiring reaches up to TopMetal1 and the changed nets keep theirs,
# so the layer range stays that of the flow. New wiring is kept to
# Metal2-Metal4, with Metal1 for the pins; the router warns about the few
# scan_en nets whose kept wiring lies on Metal5.
set instances [llength [$block getInsts]]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_net_routing -layers $eco_layers [get_nets $changed]
global_route -verbose

# No diode or repeater may be added: antennas are mended by metal bridges.
detailed_route -output_drc $layout_dir/6_eco_drc.rpt -droute_end_iter $droute_iterations \
    -or_seed $route_seed -no_timing -bridge_antennas -verbose 1
set antennas 0
foreach name $changed {
    incr antennas [check_antennas -net $name]
}

# checks. The widened clock shapes meet other held metal, which the router
# reports too, so only markers on a changed net or a spare cell count.
set channel [open $layout_dir/6_eco_drc.rpt]
set markers 0
set held_markers 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    set ours 0
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name in $changed} { set ours 1 }
        if {[string match inst:spare_* $source]} { set ours 1 }
    }
    if {$ours} { incr markers } else { incr held_markers }
}
close $channel
if {[llength [$block getInsts]] != $instances} {
    error "route_scratch: the router changed the cell count from $instances to [llength [$block getInsts]]"
}
foreach name $changed {
    if {[upper_items [$block findNet $name]] ne [dict get $upper_before $name]} {
        error "route_scratch: the upper wiring of $name changed"
    }
}
puts "route_scratch: $markers DRC markers on changed nets ($held_markers between held shapes), $antennas antenna violations"

# routed wires for route.tcl
set channel [open $layout_dir/6_eco_wires.txt w]
foreach name $changed {
    puts $channel [list $name [wire_items [$block findNet $name]]]
}
close $channel
if {$markers || $antennas} { error "route_scratch: route left $markers DRC markers and $antennas antenna violations" }

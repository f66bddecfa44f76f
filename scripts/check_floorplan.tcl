# Holds a placed DEF and the flow settings to the floorplan and scan targets (router, -exit)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set def_file [setting DEF_FILE $layout_dir/3_place.def]

set failures 0
proc check {name ok detail} {
    puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} { incr ::failures }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

if {[catch {
    foreach lef $lef_files { read_lef $lef }
    read_def $def_file
} message]} {
    puts "check_floorplan: cannot read $def_file: $message"
    exit 1
}
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells without fill or decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match BLOCK* [$master getType]]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[string match CORE* [$master getType]]} {
        if {[regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
check utilization [expr {$utilization <= 0.54}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; at most 54, reported as it falls)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area]

# outline of release 1.x
set die_um [list [um [$die dx]] [um [$die dy]]]
set core_um [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]]
check outline [expr {$die_um eq {3400.0 2090.0} && $core_um eq "2679.84 x 1364.58"}] \
    "die [join $die_um { x }] um, core $core_um um (1.x: 3400 x 2090, 2679.84 x 1364.58)"

# macros: count, inside the core, apart, and no cell inside a halo
set unplaced [llength [lsearch -all -not [lmap inst $macros { $inst isPlaced }] 1]]
check macros [expr {[llength $macros] == 13 && $unplaced == 0}] "[llength $macros] of 13 placed, $unplaced unplaced"
set outside {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
check macro_core [expr {![llength $outside]}] "outside the core: [llength $outside] [lrange $outside 0 2]"
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
set intruders {}
foreach inst $cells {
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check halo [expr {![llength $intruders]}] "cells within $macro_halo um of a macro: [llength $intruders] [lrange $intruders 0 2]"

# macro rows and pin edges: R0 has its pins on the south edge, MX on the north edge
# Channels 0 to 3 (bias maps 0 and 1) are north, 4 to 7 south, whatever the lane count.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lanes {}
foreach inst $macros {
    if {[regexp {g_lane\W*(\d+)\W} [$inst getName] -> lane] && $lane ni $lanes} { lappend lanes $lane }
}
set channels_per_lane [expr {[llength $lanes] ? 8 / [llength $lanes] : 8}]
set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set orient [$inst getOrient]
    set center [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    set north -1
    if {[regexp {g_lane\W*(\d+)\W.*(?:u_lb|g_channel)\W*(\d+)} $name -> lane index]} {
        set north [expr {$lane * $channels_per_lane + $index < 4}]
    } elseif {[regexp {g_bias\W*(\d+)} $name -> map]} {
        set north [expr {$map < 2}]
    }
    if {$north >= 0} {
        set expected [expr {$north ? "R0" : "MX"}]
        if {$orient ne $expected || ($center > $core_middle) != $north} {
            lappend wrong "$name $orient"
        }
    } elseif {[regexp {u_fifo} $name]} {
        if {$orient ne "R0"} { lappend wrong "$name $orient" }
    } else {
        lappend wrong "$name unknown"
    }
}
check macro_pins [expr {![llength $wrong]}] "channels 0 to 3 north in R0, 4 to 7 south in MX, FIFO R0: [llength $wrong] wrong [lrange $wrong 0 1]"

# pads: each port on its edge from the interface document, the south row in its order
set pad_port {}
set pad_inst {}
set supply {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$inst getBBox]
    set edge [expr {[$box yMax] <= [$core yMin] ? "south" : [$box yMin] >= [$core yMax] ? "north" :
                    [$box xMax] <= [$core xMin] ? "west" : [$box xMin] >= [$core xMax] ? "east" : "core"}]
    set term [$inst findITerm pad]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        dict set pad_port [[$term getNet] getName] $edge
        dict set pad_inst [[$term getNet] getName] $inst
    } else {
        dict lappend supply $edge $master
    }
}
set document [open $root/doc/interface.rst]
set text [read $document]
close $document
set expected {}
foreach {-> port edge} [regexp -all -inline {\* - ``([a-z_]+(?:\[\d+:\d+\])?)``\s+- \w+\s+- (north|south|east|west)} $text] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} { dict set expected $base\[$bit\] $edge }
    } else {
        dict set expected $port $edge
    }
}
set misplaced {}
dict for {port edge} $expected {
    if {![dict exists $pad_port $port]} {
        lappend misplaced "$port missing"
    } elseif {[dict get $pad_port $port] ne $edge} {
        lappend misplaced "$port [dict get $pad_port $port]"
    }
}
check pad_sides [expr {[dict size $expected] == 51 && ![llength $misplaced]}] \
    "[dict size $expected] ports in the interface document, [llength $misplaced] off their edge [lrange $misplaced 0 2]"
set supply_wrong {}
foreach edge {south north west east} {
    set pairs [expr {$edge eq "south" ? 2 : 1}]
    set found [expr {[dict exists $supply $edge] ? [dict get $supply $edge] : {}}]
    foreach {master count} [list sg13g2_IOPadVdd $pairs sg13g2_IOPadVss $pairs sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1] {
        if {[llength [lsearch -all $found $master]] != $count} { lappend supply_wrong "$edge $master" }
    }
}
check supply_pads [expr {![llength $supply_wrong]}] "core pairs 2 south and 1 on each other edge, one I/O pair an edge: [llength $supply_wrong] wrong [lrange $supply_wrong 0 1]"
set south {}
foreach port $pad_order(south) {
    if {[dict exists $pad_inst $port]} { lappend south [list [[dict get $pad_inst $port] getLocation] $port] }
}
set sorted [lmap item [lsort -integer -index {0 0} $south] { lindex $item 1 }]
set signals [lsearch -all -inline -not -regexp $pad_order(south) {^(io)?v(dd|ss)$}]
check south_order [expr {$sorted eq $signals}] "[llength $sorted] south signal pads in the fixed order"

# scan chains: adc_data[i] pad to the test mux of evt_data[i], balanced, every flop once
proc pad_net {port pin} {
    if {![dict exists $::pad_inst $port]} { return "" }
    return [[[dict get $::pad_inst $port] findITerm $pin] getNet]
}
# Repair buffers with buffers and with pairs of inverters, so trees are followed through both.
proc repeater {inst} {
    switch -regexp -- [[$inst getMaster] getName] {
        {^sg13g2_(buf|dlygate)} { return X }
        {^sg13g2_inv_} { return Y }
    }
    return ""
}

# loads of a net through repeaters; an inverted load is marked with a leading "!"
proc loads {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [repeater $inst]
        if {$output ne ""} {
            set out [[$inst findITerm $output] getNet]
            set flip [expr {$inverted ^ ($output eq "Y")}]
            if {$out ne "NULL"} { lappend found {*}[loads $out $flip] }
        } else {
            lappend found [list $iterm $inverted]
        }
    }
    return $found
}

# the net ahead of a repeater tree, and whether the tree inverts
proc tree_root {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [repeater $driver] eq ""} break
        set inverted [expr {$inverted ^ ([repeater $driver] eq "Y")}]
        set net [[$driver findITerm A] getNet]
    }
    return [list $net $inverted]
}

set scan_flops {}
set plain_flops 0
set spare_flops 0
set enables {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        dict set scan_flops [$inst getName] 0
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL"} {
            dict set enables none 1
        } else {
            lassign [tree_root $net] root inverted
            dict set enables [expr {$inverted ? "inverted " : ""}][$root getName] 1
        }
    } elseif {[string match sg13g2_df* $master]} {
        # A spare flop stays off the chains: its clock is tied low.
        set clock_net [[$inst findITerm CLK] getNet]
        set tied 0
        if {$clock_net ne "NULL"} {
            foreach iterm [$clock_net getITerms] {
                if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} { set tied 1 }
            }
        }
        if {[string match spare_* [$inst getName]] && $tied} {
            incr spare_flops
        } else {
            incr plain_flops
        }
    }
}
check scan_swap [expr {$plain_flops == 0 && [dict size $scan_flops] > 0 && [dict size $enables] == 1}] \
    "[dict size $scan_flops] scan flops, $plain_flops plain flops, $spare_flops spare flops, scan enable from [dict keys $enables]"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [pad_net adc_data\[$chain\] p2c]
    set out_net [pad_net evt_data\[$chain\] c2p]
    set length 0
    set last ""
    while {$net ne "" && $net ne "NULL"} {
        set next {}
        foreach load [loads $net] {
            lassign $load iterm inverted
            if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                lappend next [$iterm getInst]
                if {$inverted} { lappend chain_faults "chain $chain inverts into [[$iterm getInst] getName]" }
            }
        }
        if {![llength $next]} break
        if {[llength $next] > 1} { lappend chain_faults "chain $chain forks at [$net getName]"; break }
        set next [lindex $next 0]
        if {[dict get $scan_flops [$next getName]]} { lappend chain_faults "chain $chain loops"; break }
        dict set scan_flops [$next getName] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    # the last flop reaches the evt_data pad through its test mux and buffers
    set reached 0
    if {$net ne "" && $net ne "NULL" && $out_net ne "" && $out_net ne "NULL"} {
        foreach load [loads $net] {
            foreach out [[[lindex $load 0] getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] eq [lindex [tree_root $out_net] 0]} { set reached 1 }
            }
        }
    }
    if {!$reached} { lappend chain_faults "chain $chain does not reach evt_data\[$chain\]" }
    if {$last ne "" && [string match *stage1_reg* [$last getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan_chains [expr {![llength $chain_faults] && $unchained == 0 && $spread <= 1}] \
    "lengths $lengths, $unchained flops in no chain, [llength $chain_faults] faults [lrange $chain_faults 0 1]"

# routing layers: signals up to TopMetal1, TopMetal2 for supply only
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
set high_signals 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} { incr high_signals; break }
    }
}
check layers [expr {$signal_top eq "TopMetal1" && $clock_top eq "TopMetal1" && $high_signals == 0}] \
    "signal layers $signal_layers, clock layers $clock_layers, $high_signals signal nets on TopMetal2"

# TopMetal2 spacing: 5 um beside a line wider than 5 um over a run of more than 50 um
set rects {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
            lappend rects [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
}
set close {}
set count [llength $rects]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $rects $i] al ab ar at
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $rects $j] bl bb br bt
        set wide [expr {min($ar - $al, $at - $ab) > 5.0 || min($br - $bl, $bt - $bb) > 5.0}]
        if {!$wide} continue
        set gap_x [expr {max($bl - $ar, $al - $br)}]
        set gap_y [expr {max($bb - $at, $ab - $bt)}]
        if {$gap_x <= 0 && $gap_y <= 0} continue
        set run [expr {$gap_x > 0 ? min($at, $bt) - max($ab, $bb) : min($ar, $br) - max($al, $bl)}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$run > 50.0 && $gap < 5.0 - 1e-6} { lappend close "[lindex $rects $i] [lindex $rects $j]" }
    }
}
check tm2_spacing [expr {$count > 0 && ![llength $close]}] "$count supply shapes on TopMetal2, [llength $close] pairs closer than 5 um [lrange $close 0 0]"

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]

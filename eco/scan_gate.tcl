# Scan-shift gates on the SRAM enables, made of spare cells on the 1.0 layout
source [file dirname [info script]]/../flow/settings.tcl
source [file dirname [info script]]/wires.tcl

set base_dir [setting BASE_DIR build/layout]
set fanout_limit 8

# base check
set channel [open [file dirname [info script]]/base.sha256]
set base_sum [lindex [read $channel] 0]
close $channel
set actual_sum [lindex [exec sha256sum $base_dir/final.def] 0]
if {$actual_sum ne $base_sum} {
    error "scan_gate: $base_dir/final.def is not the 1.0 layout (sha256 $actual_sum)"
}

read_db $base_dir/final.odb
read_libraries
set ::clock_tree_built 1
read_timing_modes
read_spef $base_dir/final_slow.spef
set_scene shift_fast

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc sta_pin {iterm} {
    return [get_pins [pin_name $iterm]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
}

proc place_of {iterm} {
    return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {places place} {
    set best Inf
    foreach other $places { set best [expr {min($best, [distance $other $place])}] }
    return $best
}

# rectilinear spanning tree over pin places, the wire estimate before routing
proc tree_length {places} {
    if {[llength $places] < 2} { return 0 }
    set inside [list [lindex $places 0]]
    set outside [lrange $places 1 end]
    set total 0
    while {[llength $outside]} {
        set best Inf
        set best_index 0
        set index 0
        foreach place $outside {
            set length [nearest $inside $place]
            if {$length < $best} {
                set best $length
                set best_index $index
            }
            incr index
        }
        incr total $best
        lappend inside [lindex $outside $best_index]
        set outside [lreplace $outside $best_index $best_index]
    }
    return $total
}

proc net_places {net} {
    return [lmap iterm [$net getITerms] { place_of $iterm }]
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    return [$wire getLength]
}

# gate sites: the net to gate and the pins that move behind the gate
set sites {}

proc enable_site {pin} {
    return [dict create pin [pin_name $pin] net [$pin getNet] moved [list $pin]]
}

set single_port 0
set fifo_pins 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_* $master]} {
        lappend sites [enable_site [$inst findITerm A_MEN]]
        incr single_port
    } elseif {[string match RM_IHPSG13_2P_* $master] && [string match u_core.u_fifo.* [$inst getName]]} {
        foreach pin {A_MEN B_MEN} {
            lappend sites [enable_site [$inst findITerm $pin]]
            incr fifo_pins
        }
    }
}
if {$single_port != 12 || $fifo_pins != 2} {
    error "scan_gate: found $single_port single-port macros and $fifo_pins FIFO enables, expected 12 and 2"
}

# Macro BIST enable pins that a pin's fanout reaches through logic, up to the
# next register or macro
proc bist_enables_reached {start} {
    set reached {}
    set queue [list $start]
    set seen [dict create]
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            if {[string match *_BIST_MEN [[$iterm getMTerm] getName]]} { lappend reached [pin_name $iterm] }
            continue
        }
        if {[$master isSequential] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[dict size $seen] > 1000} { error "scan_gate: fanout of [pin_name $start] too large to trace" }
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            lappend queue {*}[loads [$output getNet]]
        }
    }
    return [lsort -unique $reached]
}

# bist_men at its register: the loads that lead to macro BIST enables move
# behind the gate, the scan path and mbist's own logic stay.
set bist_register {}
foreach inst [$block getInsts] {
    if {[string match {u_core.u_mbist.bist_men$*} [$inst getName]]} { lappend bist_register $inst }
}
if {[llength $bist_register] != 1} { error "scan_gate: expected one bist_men register, found [llength $bist_register]" }
set bist_output [[lindex $bist_register 0] findITerm Q]
set bist_net [$bist_output getNet]
set moved {}
set reached {}
foreach load [loads $bist_net] {
    set pins [bist_enables_reached $load]
    if {[llength $pins]} {
        lappend moved $load
        lappend reached {*}$pins
    }
    puts [format "bist_men load %-50s reaches %2d BIST enables" [pin_name $load] [llength $pins]]
}
set expected 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *_BIST_MEN [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { incr expected }
    }
}
if {[llength [lsort -unique $reached]] != $expected || $expected != 14} {
    error "scan_gate: bist_men reaches [llength [lsort -unique $reached]] of $expected macro BIST enables"
}
lappend sites [dict create pin [pin_name $bist_output] net $bist_net moved $moved]

# Shift hold at the fast corner of the moved pins: a signal that reaches them
# at time t has a hold slack of about t plus this offset.
set timed_sites {}
foreach site $sites {
    set offset Inf
    foreach pin [dict get $site moved] {
        set sta [sta_pin $pin]
        set offset [expr {min($offset, [get_property $sta slack_min] - [get_property $sta arrival_min])}]
    }
    dict set site hold_offset $offset
    lappend timed_sites $site
}
set sites $timed_sites

# spare clusters, spare_<region>_<n>_<cell>
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\w+_\d+)_(tielo|tiehi|nand2|nor2|inv|mux2|dff)$} [$inst getName] -> cluster kind]} {
        dict set clusters $cluster $kind $inst
    }
}
if {[dict size $clusters] == 0} { error "scan_gate: no spare clusters" }

# A spare cell is free while every input sits on its cluster's ties and no
# output is connected.
proc spare_free {cluster inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_low ${cluster}_high]} {
            return 0
        }
    }
    return 1
}

# Pin access. The spares were placed before routing, so wiring of other nets
# can pass over a pin and leave no room for a via onto it; such a gate is
# passed over. A pin is open if a Metal2 track crosses it where a via's Metal2
# pad keeps its spacing to all other Metal2.
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer Metal2]
set metal2_tracks [[$block findTrackGrid $metal2] getGridX]
set metal2_spacing [$metal2 getSpacing]
# smallest Metal1 enclosure and Metal2 pad of the kit's Via1 cuts
set via_enclosure 105
set pad_width 100
set pad_length 145
set wire_boxes {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set box [$wire getBBox]
    lappend wire_boxes [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Metal2 of every net but the cluster's ties around a cluster
proc foreign_metal2 {cluster cells} {
    if {[dict exists $::foreign_cache $cluster]} { return [dict get $::foreign_cache $cluster] }
    set x1 Inf
    set y1 Inf
    set x2 -Inf
    set y2 -Inf
    dict for {kind inst} $cells {
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin] - 5000)}]
        set y1 [expr {min($y1, [$box yMin] - 5000)}]
        set x2 [expr {max($x2, [$box xMax] + 5000)}]
        set y2 [expr {max($y2, [$box yMax] + 5000)}]
    }
    set shapes {}
    foreach entry $::wire_boxes {
        lassign $entry net bx1 by1 bx2 by2
        if {$bx2 < $x1 || $bx1 > $x2 || $by2 < $y1 || $by1 > $y2} continue
        if {[$net getName] in [list ${cluster}_low ${cluster}_high]} continue
        foreach group [wire_groups [wire_items $net]] {
            foreach shape [group_shapes $group] {
                if {[lindex $shape 0] eq "Metal2"} { lappend shapes [lrange $shape 1 end] }
            }
        }
    }
    dict set ::foreign_cache $cluster $shapes
    return $shapes
}
set foreign_cache [dict create]

proc pin_open {iterm foreign} {
    if {[dict exists $::open_cache $iterm]} { return [dict get $::open_cache $iterm] }
    set open [pin_has_access $iterm $foreign]
    dict set ::open_cache $iterm $open
    return $open
}
set open_cache [dict create]

proc pin_has_access {iterm foreign} {
    set reach_x [expr {$::pad_width + $::metal2_spacing}]
    set reach_y [expr {$::pad_length + $::metal2_spacing}]
    foreach shape [pin_shapes $iterm] {
        lassign $shape layer px1 py1 px2 py2
        if {$layer ne "Metal1"} continue
        set low [expr {$py1 + $::via_enclosure}]
        set high [expr {$py2 - $::via_enclosure}]
        if {$low > $high} continue
        foreach x $::metal2_tracks {
            if {$x < $px1 + $::via_enclosure} continue
            if {$x > $px2 - $::via_enclosure} break
            set blocked {}
            foreach other $foreign {
                lassign $other fx1 fy1 fx2 fy2
                if {$fx2 <= $x - $reach_x || $fx1 >= $x + $reach_x} continue
                lappend blocked [list [expr {$fy1 - $reach_y}] [expr {$fy2 + $reach_y}]]
            }
            set y $low
            foreach interval [lsort -integer -index 0 $blocked] {
                lassign $interval from to
                if {$from > $y} break
                set y [expr {max($y, $to)}]
            }
            if {$y <= $high} { return 1 }
        }
    }
    return 0
}

# Gate form of a cluster: its mux2 with the low tie on A1, or its inverter
# and NOR2 once the mux2 is taken or shut in
proc gate_option {cluster cells} {
    set foreign [foreign_metal2 $cluster $cells]
    set mux [dict get $cells mux2]
    if {[spare_free $cluster $mux]} {
        set option [dict create cells [list $mux] input [$mux findITerm A0] \
            select [$mux findITerm S] output [$mux findITerm X]]
        if {[pin_open [dict get $option input] $foreign] && [pin_open [dict get $option select] $foreign] &&
            [pin_open [dict get $option output] $foreign]} { return $option }
    }
    set inv [dict get $cells inv]
    set nor [dict get $cells nor2]
    if {[spare_free $cluster $inv] && [spare_free $cluster $nor]} {
        set option [dict create cells [list $inv $nor] input [$inv findITerm A] \
            select [$nor findITerm B] output [$nor findITerm Y]]
        set open 1
        foreach pin [list [$inv findITerm A] [$inv findITerm Y] [$nor findITerm A] [$nor findITerm B] [$nor findITerm Y]] {
            if {![pin_open $pin $foreign]} { set open 0 }
        }
        if {$open} { return $option }
    }
    return {}
}

# Gate cost: enable net to the gate input, gate output to the moved pins
proc gate_cost {site option} {
    set moved [dict get $site moved]
    set staying [lmap iterm [[dict get $site net] getITerms] {
        if {$iterm in $moved} continue
        place_of $iterm
    }]
    set cost [nearest $staying [place_of [dict get $option input]]]
    incr cost [nearest [lmap pin $moved { place_of $pin }] [place_of [dict get $option output]]]
    return $cost
}

# scan_en tree from the pad's p2c through buffers, delay cells and
# inverters; only nets of scan_en's own polarity can drive a select pin
set scan_port [$block findBTerm scan_en]
set scan_pad NULL
foreach iterm [[$scan_port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} {
        set scan_pad [$iterm getInst]
    }
}
if {$scan_pad eq "NULL"} { error "scan_gate: no pad cell on scan_en" }
set taps {}
set queue [list [[$scan_pad findITerm p2c] getNet] 1]
while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    if {$polarity} {
        set source [driver $net]
        dict set taps [$net getName] [dict create net $net loads [llength [loads $net]] \
            places [net_places $net] arrival [get_property [sta_pin $source] arrival_min]]
    }
    foreach load [loads $net] {
        set master [[[$load getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
        set output [[$load getInst] findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        if {[$output getNet] eq "NULL"} continue
        lappend queue [$output getNet] [expr {[string match sg13g2_inv* $master] ? !$polarity : $polarity}]
    }
}
puts "scan_gate: [dict size $taps] scan_en nets of true polarity"

# Nearest tap that has room for one more load and, arriving through the
# select pin, keeps the moved pins' shift hold
proc choose_tap {site option taps used} {
    set best ""
    set best_distance Inf
    set select [place_of [dict get $option select]]
    dict for {name tap} $taps {
        if {$name in $used} continue
        if {[dict get $tap loads] >= $::fanout_limit} continue
        if {[dict get $tap arrival] + [dict get $site hold_offset] < $::hold_slack_margin} continue
        set length [nearest [dict get $tap places] $select]
        if {$length < $best_distance} {
            set best $name
            set best_distance $length
        }
    }
    if {$best eq ""} { error "scan_gate: no scan_en net can take the select of [dict get $site pin]" }
    return $best
}

# assignment: the cheapest site and cluster first
set assigned {}
set used_taps {}
set pins_before [dict create]
set open_sites $sites
while {[llength $open_sites]} {
    set best ""
    set best_cost Inf
    set index 0
    foreach site $open_sites {
        dict for {cluster cells} $clusters {
            set option [gate_option $cluster $cells]
            if {![llength $option]} continue
            set cost [gate_cost $site $option]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $index $cluster $option]
            }
        }
        incr index
    }
    if {$best eq ""} { error "scan_gate: no free spare gate for [llength $open_sites] sites" }
    lassign $best index cluster option
    set site [lindex $open_sites $index]
    set open_sites [lreplace $open_sites $index $index]
    set tap [choose_tap $site $option $taps $used_taps]
    lappend used_taps $tap

    # nets and places before the change, for the estimate
    set tap_net [dict get [dict get $taps $tap] net]
    set enable_net [dict get $site net]
    set before [expr {[tree_length [net_places $enable_net]] + [tree_length [net_places $tap_net]]}]
    set tie_nets [lmap kind {low high} { $block findNet ${cluster}_$kind }]
    foreach net [concat $enable_net $tap_net $tie_nets] {
        if {![dict exists $pins_before [$net getName]]} { dict set pins_before [$net getName] [$net getITerms] }
    }

    # connect
    set cells [dict get $option cells]
    foreach cell $cells { $cell setDoNotTouch 0 }
    set gated [odb::dbNet_create $block [[[dict get $option output] getInst] getName]_out]
    [dict get $option input] disconnect
    [dict get $option input] connect $enable_net
    [dict get $option select] disconnect
    [dict get $option select] connect $tap_net
    [dict get $option output] connect $gated
    set gate_nets [list $enable_net $gated $tap_net]
    if {[llength $cells] == 2} {
        lassign $cells inv nor
        set inverted [odb::dbNet_create $block [$inv getName]_out]
        [$inv findITerm Y] connect $inverted
        [$nor findITerm A] disconnect
        [$nor findITerm A] connect $inverted
        lappend gate_nets $inverted
    }
    foreach pin [dict get $site moved] {
        $pin disconnect
        $pin connect $gated
    }
    foreach cell $cells { $cell setDoNotTouch 1 }

    set after 0
    foreach net $gate_nets { incr after [tree_length [net_places $net]] }
    dict set site cluster $cluster
    dict set site cells [lmap cell $cells { $cell getName }]
    dict set site tap $tap
    dict set site tap_loads [llength [loads $tap_net]]
    dict set site nets [lmap net $gate_nets { $net getName }]
    dict set site tie_nets [lmap net $tie_nets { $net getName }]
    dict set site estimate [expr {($after - $before) / double($dbu)}]
    lappend assigned $site
}

# A net that lost pins is cut back to the pins that stay, a net that only
# gained one keeps its wiring, and the router completes both. The 1.0 lengths
# are kept for the wire report after routing.
set touched [dict create]
foreach site $assigned {
    foreach name [dict get $site nets] {
        dict set touched $name [expr {[wire_length [$block findNet $name]] / double($dbu)}]
    }
    foreach name [dict get $site tie_nets] {
        set net [$block findNet $name]
        if {[lsort [$net getITerms]] eq [lsort [dict get $pins_before $name]]} continue
        dict set touched $name [expr {[wire_length $net] / double($dbu)}]
    }
}
foreach name [dict keys $touched] {
    if {![dict exists $pins_before $name]} continue
    set net [$block findNet $name]
    set now [$net getITerms]
    set staying {}
    set gone {}
    foreach iterm [dict get $pins_before $name] {
        if {$iterm in $now} { lappend staying $iterm } else { lappend gone $iterm }
    }
    if {[llength $gone]} {
        puts [format "scan_gate: %-28s cut, %d wire pieces dropped" $name [cut_wire $net $staying $gone]]
    }
}

# gate table
file mkdir $layout_dir
set channel [open $layout_dir/1_patch_gates.txt w]
puts $channel "# gate: pin net cells tap tap_loads estimate_um nets"
puts $channel "# net: name length_1.0_um"
puts [format "%-58s %-24s %-42s %-10s %5s %9s" pin net cells tap loads "est. um"]
foreach site $assigned {
    set enable [[dict get $site net] getName]
    puts [format "%-58s %-24s %-42s %-10s %5d %9.1f" [dict get $site pin] $enable [join [dict get $site cells] ,] \
        [dict get $site tap] [dict get $site tap_loads] [dict get $site estimate]]
    puts $channel [list gate [dict get $site pin] $enable [dict get $site cells] [dict get $site tap] \
        [dict get $site tap_loads] [format %.1f [dict get $site estimate]] [dict get $site nets]]
}
dict for {name length} $touched {
    puts $channel [list net $name [format %.3f $length]]
}
close $channel
puts "scan_gate: [llength $assigned] gates, [dict size $touched] nets to route"

save_stage 1_patch

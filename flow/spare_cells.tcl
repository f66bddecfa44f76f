# Spare-cell clusters for metal-only changes, sourced in placement
#
# Each region is found by querying its registers by name, and gets clusters in
# proportion to its register count. The clusters sit at k-means centers of
# those registers, so they land among the logic they may later patch. The
# detailed placer then legalizes them beside the points chosen here.

# region, name patterns of its registers
set spare_regions {
    lane0    {{u_core.g_lane\[0\]*}}
    lane1    {{u_core.g_lane\[1\]*}}
    bias     {u_core.g_bias*}
    control  {u_core.u_regs.* u_core.u_seq.* u_core.u_spi.* u_core.u_mbist.*}
    packet   {u_core.u_pack.* u_core.u_fifo.*}
    adc_port {u_core.u_adc.* u_core.u_ingress.*}
    evt_port {u_core.u_evt.*}
}
set spare_clusters 45

# one cluster: a low and a high tie, then the logic cells on them, at most
# eight loads a tie as the kit's fanout limit allows
set spare_mix {
    nand2 sg13g2_nand2_2 {A low B low}
    nor2  sg13g2_nor2_2  {A low B low}
    inv   sg13g2_inv_2   {A low}
    mux2  sg13g2_mux2_1  {A0 low A1 low S high}
    dff   sg13g2_dfrbp_1 {D high CLK low RESET_B high}
}

set block [ord::get_db_block]
set db [ord::get_db]

# register locations per region
set register_total 0
foreach {region patterns} $spare_regions {
    set points($region) {}
    foreach inst [$block getInsts] {
        # the database keeps the netlist's escapes in hierarchical names
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lassign [$inst getLocation] x y
                lappend points($region) [list $x $y]
                break
            }
        }
    }
    if {[llength $points($region)] == 0} {
        error "spare_cells: no registers match region $region ($patterns)"
    }
    incr register_total [llength $points($region)]
}

# k-means from a start on quantiles of x + y, a fixed number of rounds
proc spare_centers {points count} {
    set sorted [lsort -integer -index 2 [lmap point $points {
        lassign $point x y
        list $x $y [expr {$x + $y}]
    }]]
    set centers {}
    for {set index 0} {$index < $count} {incr index} {
        set pick [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
        lappend centers [lrange $pick 0 1]
    }
    for {set round 0} {$round < 12} {incr round} {
        set sums [lrepeat $count {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach center $centers {
                lassign $center cx cy
                set distance [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lassign [lindex $sums $best] sx sy n
            lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
        }
        set index 0
        foreach sum $sums {
            lassign $sum sx sy n
            if {$n > 0} {
                lset centers $index [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
            }
            incr index
        }
    }
    return $centers
}

# clusters per region by largest remainder, at least one each
set regions [dict keys $spare_regions]
set assigned 0
foreach region $regions {
    set share [expr {double($spare_clusters) * [llength $points($region)] / $register_total}]
    set count($region) [expr {max(1, int($share))}]
    set remainder($region) [expr {$share - int($share)}]
    incr assigned $count($region)
}
foreach region [lsort -real -decreasing -command {apply {{a b} {
    expr {$::remainder($a) < $::remainder($b) ? -1 : $::remainder($a) > $::remainder($b)}
}}} $regions] {
    if {$assigned >= $spare_clusters} break
    incr count($region)
    incr assigned
}

proc spare_net {block name} {
    set net [odb::dbNet_create $block $name]
    return $net
}

set spare_cells {}
foreach region $regions {
    set index 0
    foreach center [spare_centers $points($region) $count($region)] {
        lassign $center x y
        set prefix spare_${region}_$index

        set low_net [spare_net $block ${prefix}_low]
        set high_net [spare_net $block ${prefix}_high]
        set ties [list tielo sg13g2_tielo L_LO $low_net tiehi sg13g2_tiehi L_HI $high_net]
        set offset 0
        foreach {kind master_name pin net} $ties {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            [$inst findITerm $pin] connect $net
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [$master getWidth]
            lappend spare_cells $inst
        }
        foreach {kind master_name inputs} $spare_mix {
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            foreach {pin level} $inputs {
                [$inst findITerm $pin] connect [expr {$level eq "low" ? $low_net : $high_net}]
            }
            $inst setLocation [expr {$x + $offset}] $y
            $inst setPlacementStatus PLACED
            incr offset [$master getWidth]
            lappend spare_cells $inst
        }
        incr index
    }
    puts [format "spare_cells: %-8s %4d registers, %2d clusters" $region [llength $points($region)] $count($region)]
}

# Gates and ties keep out of repair. Flops stay free, since a dont-touch flop
# stops the clock tree builder.
foreach inst $spare_cells {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
global_connect
puts "spare_cells: [llength $spare_cells] cells in $spare_clusters clusters"

# cluster places after legalization, for the floorplan document
proc write_spare_report {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file w]
    puts $channel "cluster cells x_um y_um"
    set clusters {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\w+_\d+)_\w+$} [$inst getName] -> cluster]} continue
        lassign [$inst getLocation] x y
        dict lappend clusters $cluster [list $x $y]
    }
    foreach cluster [lsort -dictionary [dict keys $clusters]] {
        set places [dict get $clusters $cluster]
        set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / double([llength $places]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / double([llength $places]) / $dbu}]
        puts $channel [format "%s %d %.1f %.1f" $cluster [llength $places] $x $y]
    }
    close $channel
}

# Reset trees from the placement, one for each synchronized reset
#
# Repair strings the buffers of a reset net of a few thousand sinks into
# chains, up to about 40 deep on the clk reset. Here the buffers that
# placement put on each synchronizer output are taken out, the sinks are split
# by location into clusters of at most the Liberty fanout limit, and each
# cluster gets a buffer at its centre. The buffers are clustered in the same
# way, level by level, up to a root buffer beside the synchronizer.

# buffers that earlier repairs put behind a net
proc placement_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName] {*}[placement_buffers [[$inst findITerm X] getNet]]
        }
    }
    return $buffers
}

# Splits points {x y pin capacitance} into clusters of at most reset_fanout,
# halving across the longer side of the bounding box. The halves are sized so
# that the clusters come out even.
proc split_points {points} {
    set size [llength $points]
    set count [expr {($size + $::reset_fanout - 1) / $::reset_fanout}]
    if {$count == 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set low_size [expr {round($size * double($count / 2) / $count)}]
    concat [split_points [lrange $sorted 0 $low_size-1]] [split_points [lrange $sorted $low_size end]]
}

proc pin_capacitance {cell pin} {
    get_property [lindex [get_lib_pins $cell/$pin] 0] capacitance
}

# smallest buffer whose drive resistance times its load stays within the aim
proc reset_buffer_cell {load} {
    foreach cell $::reset_buffers {
        set resistance [get_property [lindex [get_lib_pins $cell/X] 0] drive_resistance]
        if {$resistance * $load <= $::reset_drive_time} { return $cell }
    }
    return [lindex $::reset_buffers end]
}

# One level of buffers, at the centres of the clusters, or one buffer at the
# given place for the root. Returns the buffers' inputs as the next points.
proc reset_level {points name {place ""}} {
    set next {}
    set clusters [expr {$place eq "" ? [split_points $points] : [list $points]}]
    foreach cluster $clusters {
        set xs [lmap point $cluster { lindex $point 0 }]
        set ys [lmap point $cluster { lindex $point 1 }]
        if {$place eq ""} {
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        } else {
            lassign $place x y
            lappend xs $x
            lappend ys $y
        }

        # half-perimeter taken as the wire
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set load [expr {$span * $::reset_wire_capacitance + [tcl::mathop::+ {*}[lmap point $cluster { lindex $point 3 }]]}]
        set cell [reset_buffer_cell $load]
        set buffer [get_full_name [insert_buffer -buffer_cell $cell -location [list $x $y] \
            -load_pins [lmap point $cluster { lindex $point 2 }] -buffer_name $name -net_name ${name}net]]
        lappend next [list $x $y [get_pins $buffer/A] [pin_capacitance $cell A]]
        lappend ::reset_tree_cells $buffer
    }
    return $next
}

# The steps run in a proc, so that their names stay out of the scripts
# sourced after this one.
proc build_reset_trees {} {
    set block [ord::get_db_block]
    foreach pattern $::reset_roots {
        foreach inst [get_cells -quiet $pattern] {
            set name [get_full_name $inst]
            set synchronizer [[$block findInst $name] findITerm X]

            set buffers [placement_buffers [$synchronizer getNet]]
            if {[llength $buffers]} { remove_buffers {*}$buffers }

            # sinks
            set points {}
            foreach iterm [[$synchronizer getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                if {!$found} { lassign [[$iterm getInst] getLocation] x y }
                set cell [[[$iterm getInst] getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                lappend points [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
                                    [get_pins [[$iterm getInst] getName]/$pin] [pin_capacitance $cell $pin]]
            }
            set sinks [llength $points]

            # Levels up to a root buffer beside the synchronizer, whose mux
            # is too weak for the long wires at the top of the tree.
            set tree [string map {u_core. {} .u_bypass.u_mux {} _bypass.u_mux {} . _} $name]
            set ::reset_tree_cells {}
            set level 1
            while {[llength $points] > $::reset_fanout} {
                set points [reset_level $points reset_${tree}_l${level}_]
                incr level
            }
            lassign [$synchronizer getAvgXY] found x y
            reset_level $points reset_${tree}_root_ [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

            # Repair takes a hand-built reset tree apart and strings its
            # buffers along the long nets again, against crosstalk, so the
            # tree is kept as built. Its cells are sized for their loads above.
            set_dont_touch [$synchronizer getNet]
            foreach cell $::reset_tree_cells {
                set_dont_touch $cell
                set_dont_touch [[[$block findInst $cell] findITerm X] getNet]
            }
            puts [format "reset_tree: %s, %d sinks, %d buffers from placement taken out, %d buffers in %d levels" \
                      $name $sinks [llength $buffers] [llength $::reset_tree_cells] $level]
        }
    }
}

build_reset_trees

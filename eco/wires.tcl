# Net wiring as plain lists, to carry routes between sessions and to cut them

# One item per decoder step: path, junction, short, vwire, point, point_ext,
# via, tech_via, rect, iterm, bterm, rule. Points and vias carry their shape
# id, which later junctions refer to.
proc wire_items {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set items {}
    while 1 {
        set opcode [$decoder next]
        set id [$decoder getJunctionId]
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH {
                lappend items [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_JUNCTION {
                lappend items [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_SHORT {
                lappend items [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_VWIRE {
                lappend items [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $::odb::dbWireDecoder_POINT {
                lappend items [list point $id {*}[$decoder getPoint]]
            } $::odb::dbWireDecoder_POINT_EXT {
                lappend items [list point_ext $id {*}[$decoder getPoint_ext]]
            } $::odb::dbWireDecoder_VIA {
                lappend items [list via $id [[$decoder getVia] getName]]
            } $::odb::dbWireDecoder_TECH_VIA {
                lappend items [list tech_via $id [[$decoder getTechVia] getName]]
            } $::odb::dbWireDecoder_RECT {
                lappend items [list rect {*}[$decoder getRect]]
            } $::odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend items [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $::odb::dbWireDecoder_BTERM {
                lappend items [list bterm [[$decoder getBTerm] getName]]
            } $::odb::dbWireDecoder_RULE {
                lappend items [list rule [[$decoder getRule] getName]]
            } $::odb::dbWireDecoder_END_DECODE {
                break
            }
    }
    odb::delete_dbWireDecoder $decoder
    return $items
}

# Writes the items as the net's wire, replacing any it has
proc write_wire {net items} {
    set block [$net getBlock]
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {![llength $items]} return
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    set ids [dict create]
    foreach item $items {
        set args [lassign $item kind]
        switch -- $kind {
            path {
                lassign $args layer type
                $encoder newPath [$tech findLayer $layer] $type
            }
            junction {
                lassign $args id layer type
                $encoder newPath [dict get $ids $id] $type
            }
            short {
                lassign $args id layer type
                $encoder newPathShort [dict get $ids $id] [$tech findLayer $layer] $type
            }
            vwire {
                lassign $args id layer type
                $encoder newPathVirtualWire [dict get $ids $id] [$tech findLayer $layer] $type
            }
            point {
                lassign $args id x y
                dict set ids $id [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $args id x y extension
                dict set ids $id [$encoder addPoint $x $y $extension]
            }
            via {
                lassign $args id name
                set via [$block findVia $name]
                if {$via eq "NULL"} { error "write_wire: no via $name in the design" }
                dict set ids $id [$encoder addVia $via]
            }
            tech_via {
                lassign $args id name
                dict set ids $id [$encoder addTechVia [$tech findVia $name]]
            }
            rect {
                $encoder addRect {*}$args
            }
            iterm {
                lassign $args inst mterm
                $encoder addITerm [[$block findInst $inst] findITerm $mterm]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $args 0]]
            }
            rule {
                error "write_wire: [$net getName] has a non-default rule, which is not carried"
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# Cutting a net's wiring back to the pins that stay on it. The router's wires
# are single segments and single vias, each a path of its own; junctions,
# shorts and virtual wires are not expected and refused.

proc wire_groups {items} {
    set groups {}
    set group {}
    foreach item $items {
        set kind [lindex $item 0]
        if {$kind in {junction short vwire}} { error "wire_groups: $kind paths are not handled" }
        if {$kind eq "path"} {
            if {[llength $group]} { lappend groups $group }
            set group {}
        }
        lappend group $item
    }
    if {[llength $group]} { lappend groups $group }
    return $groups
}

# Metal shapes of one group as {layer x1 y1 x2 y2}
proc group_shapes {group} {
    set tech [[ord::get_db] getTech]
    set block [ord::get_db_block]
    set layer [$tech findLayer [lindex $group 0 1]]
    set half [expr {[$layer getWidth] / 2}]
    set shapes {}
    set last {}
    foreach item [lrange $group 1 end] {
        set args [lassign $item kind]
        switch -- $kind {
            point - point_ext {
                lassign $args id x y extension
                if {$extension eq ""} { set extension $half }
                if {[llength $last]} {
                    lassign $last lx ly lext
                    lappend shapes [list [$layer getName] \
                        [expr {min($x, $lx) - ($x == $lx ? $half : min($extension, $lext))}] \
                        [expr {min($y, $ly) - ($y == $ly ? $half : min($extension, $lext))}] \
                        [expr {max($x, $lx) + ($x == $lx ? $half : max($extension, $lext))}] \
                        [expr {max($y, $ly) + ($y == $ly ? $half : max($extension, $lext))}]]
                }
                set last [list $x $y $extension]
            }
            via - tech_via {
                set name [lindex $args 1]
                set via [expr {$kind eq "via" ? [$block findVia $name] : [$tech findVia $name]}]
                lassign $last x y
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
                    lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
            rect {
                lassign $last x y
                lassign $args x1 y1 x2 y2
                lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

proc shapes_touch {a b} {
    foreach first $a {
        lassign $first layer ax1 ay1 ax2 ay2
        foreach second $b {
            lassign $second other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
        }
    }
    return 0
}

proc pin_shapes {iterm} {
    return [lmap geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }]
}

proc upper_group {group} {
    foreach item $group {
        if {[lindex $item 0] eq "path" && [regexp {^(Metal5|TopMetal)} [lindex $item 1]]} { return 1 }
        if {[lindex $item 0] in {via tech_via} && [regexp {^(Via4|TopVia)} [lindex $item 2]]} { return 1 }
    }
    return 0
}

# Drops the wire that reached the pins in gone and no longer leads to a pin in
# staying. Wire on Via4 and above is kept whatever it leads to.
proc cut_wire {net staying gone} {
    set groups [wire_groups [wire_items $net]]
    set shapes [lmap group $groups { group_shapes $group }]
    set staying_shapes [lmap iterm $staying { pin_shapes $iterm }]
    set gone_shapes [lmap iterm $gone { pin_shapes $iterm }]
    set count [llength $groups]
    set kept [lrepeat $count 1]
    set serves [lrepeat $count 0]
    for {set index 0} {$index < $count} {incr index} {
        set group_shapes [lindex $shapes $index]
        foreach pin $staying_shapes {
            if {[shapes_touch $group_shapes $pin]} { lset serves $index 1 }
        }
        if {[lindex $serves $index] || [upper_group [lindex $groups $index]]} continue
        foreach pin $gone_shapes {
            if {[shapes_touch $group_shapes $pin]} { lset kept $index 0 }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        for {set index 0} {$index < $count} {incr index} {
            if {![lindex $kept $index] || [lindex $serves $index] || [upper_group [lindex $groups $index]]} continue
            set neighbours 0
            for {set other 0} {$other < $count && $neighbours < 2} {incr other} {
                if {$other == $index || ![lindex $kept $other]} continue
                if {[shapes_touch [lindex $shapes $index] [lindex $shapes $other]]} { incr neighbours }
            }
            if {$neighbours < 2} {
                lset kept $index 0
                set changed 1
            }
        }
    }
    set items {}
    set index 0
    foreach group $groups {
        if {[lindex $kept $index]} { lappend items {*}$group }
        incr index
    }
    write_wire $net $items
    return [expr {$count - [tcl::mathop::+ {*}$kept]}]
}

# Upper wiring of a net without shape ids, to compare across sessions
proc upper_items {net} {
    set upper {}
    foreach group [wire_groups [wire_items $net]] {
        if {![upper_group $group]} continue
        lappend upper [lmap item $group {
            expr {[lindex $item 0] in {point point_ext via tech_via} ? [lreplace $item 1 1] : $item}
        }]
    }
    return [lsort $upper]
}

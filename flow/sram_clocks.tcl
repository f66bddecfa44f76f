# SRAM clock branches: every macro port clocked early by its class's planned
# offset (floorplan document, section SRAM clock offsets)
#
# Sourced twice by the clock tree stage. Before the tree, the macro clock pins
# come off the clock net, so that the tree balances the registers alone. After
# it, each macro gets one buffer that drives all of its clock pins, functional
# and BIST alike, from the tree net that brings it closest to the mean arrival
# of its read-data registers less the offset. One buffer for the pins of both
# ports keeps their arrivals within a few ps of each other, which the BIST
# reads need, since the kit's timing model gives BIST_EN no arc.

proc sram_clock_iterms {inst} {
    set iterms {}
    foreach name {A_CLK A_BIST_CLK B_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && $iterm ne ""} { lappend iterms $iterm }
    }
    return $iterms
}

proc sram_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::sram_masters} { lappend macros $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
}

proc sram_class {name} {
    foreach {class pattern} $::sram_clock_classes {
        if {[string match $pattern $name]} { return $class }
    }
    error "sram_clocks: $name has no macro class"
}

# Clock pins of the registers that capture a macro's read data
proc sram_capture_clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set cell [get_cells [[$load getInst] getName]]
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
                dict set pins [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $pins]
}

proc mean_arrival {pin_names} {
    set total 0.0
    foreach name $pin_names { set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}] }
    return [expr {$total / [llength $pin_names]}]
}

proc latest_arrival {iterms} {
    set latest ""
    foreach iterm $iterms {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} { return "" }
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

# Nets of the free-running tree below a net, through buffers only, each with
# the arrival at its driver and the driver's place
proc tree_nets {root} {
    set nets {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} continue
            set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
            lassign [$driver getAvgXY] found x y
            lappend nets [list $net [get_property $pin arrival_max_rise] $x $y]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                if {[string match *_clock_buffer* [$inst getName]]} continue
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set frontier $next
    }
    return $nets
}

# Plain names for the new cells and nets, since escaped brackets break the SPEF
proc branch_name {name} {
    return [string trim [regsub -all {_+} [regsub -all {[^A-Za-z0-9]} $name _] _] _]
}

proc iterm_center {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# One trial branch: the pins on the tree net, behind a new buffer at the net's
# driver. Returns the buffer.
proc sram_branch {name iterms net cell x y} {
    foreach iterm $iterms { $iterm connect $net }
    set pins [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins -location $location \
                -buffer_name ${name}_clock_buffer -net_name ${name}_clock]
}

proc sram_branch_undo {iterms} {
    set net [[lindex $iterms 0] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    foreach iterm $iterms { $iterm disconnect }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# ---- before the tree ----
if {$sram_clock_step eq "detach"} {
    set sram_clock_roots {}
    foreach inst [sram_macros] {
        set roots {}
        foreach iterm [sram_clock_iterms $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "sram_clocks: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
            dict set roots [$net getName] 1
            $iterm disconnect
        }
        if {[dict size $roots] != 1} { error "sram_clocks: [$inst getName] has clock pins on [dict size $roots] nets" }
        dict set sram_clock_roots [$inst getName] [lindex [dict keys $roots] 0]
    }
    puts "sram clocks: [dict size $sram_clock_roots] macros taken off the tree"
    return
}

# ---- after the tree ----
# Trials are timed at the first scene, the slow corner of function mode.
set sram_clock_rows {}
set block [ord::get_db_block]
foreach inst [sram_macros] {
    set name [$inst getName]
    set class [sram_class $name]
    set offset [dict get $sram_clock_offset $class]
    set iterms [sram_clock_iterms $inst]
    set capture [sram_capture_clock_pins $inst]
    if {![llength $capture]} { error "sram_clocks: no register captures the read data of $name" }
    set mean [mean_arrival $capture]
    set target [expr {$mean - $offset}]
    lassign [iterm_center $iterms] pin_x pin_y

    # Tree nets that arrive early enough, nearest to the aim first
    set root [$block findNet [dict get $sram_clock_roots $name]]
    set candidates {}
    foreach entry [tree_nets $root] {
        lassign $entry net arrival x y
        if {$arrival eq "" || $arrival > $target - $sram_branch_window(low)} continue
        if {$arrival < $target - $sram_branch_window(high)} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads >= $sram_branch_max_fanout} continue
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set guess [expr {$arrival + $sram_branch_delay + $distance * $sram_branch_delay_per_um}]
        lappend candidates [list [expr {abs($guess - $target)}] $net $x $y $arrival]
    }
    if {![llength $candidates]} { error "sram_clocks: no tree net of [$root getName] arrives in time for $name" }
    set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$sram_branch_trials - 1}]]

    set best ""
    foreach candidate $candidates {
        lassign $candidate guess net x y tap_arrival
        foreach cell $sram_branch_buffers {
            sram_branch [branch_name $name] $iterms $net $cell $x $y
            estimate_parasitics -placement
            set arrival [latest_arrival $iterms]
            sram_branch_undo $iterms
            if {$arrival eq ""} continue
            set error [expr {abs($arrival - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $cell $x $y $arrival] }
        }
    }
    if {$best eq ""} { error "sram_clocks: no trial branch of $name had an arrival" }
    lassign $best error net cell x y arrival
    set buffer [sram_branch [branch_name $name] $iterms $net $cell $x $y]
    set_dont_touch $buffer
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    lappend sram_clock_rows [list $name $class $offset $mean $target [$net getName] $cell]
}

estimate_parasitics -placement
puts [format "%-48s %-5s %7s %7s %7s %7s %7s  %s" "sram clocks: macro" class planned mean aim arrival built "tap, buffer"]
foreach row $sram_clock_rows {
    lassign $row name class offset mean target tap cell
    set arrival [latest_arrival [sram_clock_iterms [$block findInst $name]]]
    set built [expr {[mean_arrival [sram_capture_clock_pins [$block findInst $name]]] - $arrival}]
    puts [format "%-48s %-5s %7.3f %7.3f %7.3f %7.3f %7.3f  %s, %s" $name $class $offset $mean $target $arrival $built $tap $cell]
}

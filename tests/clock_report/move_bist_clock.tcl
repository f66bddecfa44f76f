# Copy of the routed chip with one macro's BIST clock pin on a nearby leaf of the register tree (router, -exit)
set root [file normalize [file dirname [info script]]/../..]
source $root/flow/settings.tcl
set macro [setting FAULT_MACRO {u_core.g_bias[1].u_bias.u_ram.u_ram}]
set pin_name [setting FAULT_PIN A_BIST_CLK]
set radius [setting FAULT_RADIUS 250]
set out_dir $::env(FAULT_DIR)
file mkdir $out_dir

foreach lef $lef_files { read_lef $lef }
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
}
read_def $layout_dir/final.def
read_sdc $layout_dir/final_func.sdc
foreach corner {slow fast} { read_spef -corner $corner $layout_dir/final_$corner.spef }
report_worst_slack -max

set cell [get_cells -quiet $macro]
if {![llength $cell]} { error "move_bist_clock: no instance $macro" }
set inst [sta::sta_to_db_inst $cell]
set iterm [$inst findITerm $pin_name]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "move_bist_clock: $macro/$pin_name is not connected" }
set old_net [get_full_name [get_nets -of_objects [get_pins $macro/$pin_name]]]
set functional_pin [get_pins $macro/[string map {_BIST_CLK _CLK} $pin_name]]
set functional_net [get_full_name [get_nets -of_objects $functional_pin]]
set functional [get_property $functional_pin arrival_max_rise]

# Leaves of the register tree: nets from a clock buffer to register clock
# pins alone, with no macro on them. Of those whose buffer lies within the
# radius of the pin, the one whose registers are clocked farthest from the
# functional pin is taken. A leaf from across the die would add a long
# estimated wire, and the report would then fail on that wire's delay alone.
lassign [$iterm getAvgXY] found pin_x pin_y
if {!$found} { error "move_bist_clock: $macro/$pin_name has no shape" }
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} continue
    dict set register_pins [get_full_name $pin] 1
}
set leaf_nets {}
dict for {name value} $register_pins {
    dict set leaf_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
}
set leaf ""
set farthest ""
set leaves 0
foreach net_name [lsort [dict keys $leaf_nets]] {
    if {$net_name in [list $old_net $functional_net]} continue
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1 ||
        ![string match sg13g2_buf_* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $drivers]] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $radius} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set arrivals {}
    foreach load $loads {
        if {![dict exists $register_pins [get_full_name $load]] ||
            "clk" ni [lmap clock [get_property $load clocks] { get_name $clock }]} {
            set arrivals {}
            break
        }
        lappend arrivals [get_property $load arrival_max_rise]
    }
    if {![llength $arrivals]} continue
    incr leaves
    set mean [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
    if {$farthest eq "" || abs($mean - $functional) > abs($farthest - $functional)} {
        set farthest $mean
        set leaf $net_name
        set leaf_distance $distance
    }
}
if {$leaf eq ""} { error "move_bist_clock: no leaf of the register tree within $radius um of $macro/$pin_name" }
puts [format "move_bist_clock: %s/%s from %s to %s, %.0f um away (of %d leaves within %s um); its registers at %.3f ns, %s at %.3f ns, slow corner" \
          $macro $pin_name $old_net $leaf $leaf_distance $leaves $radius $farthest [get_full_name $functional_pin] $functional]

$iterm disconnect
$iterm connect [sta::sta_to_db_net [get_nets $leaf]]
write_def $out_dir/final.def

# The two nets whose pins changed get the placement estimate of the flow's
# clock wires in place of their extracted parasitics, since their routed
# wires no longer match their pins. Every other net keeps its extraction.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_wire_layers
estimate_parasitics -placement -spef_file $out_dir/estimated.spef

proc spef_units {header} {
    set units {}
    foreach kind {C R} {
        if {![regexp "\\*${kind}_UNIT (\\S+) (\\S+)" $header -> scale unit]} { error "no $kind unit in the SPEF header" }
        set prefix [dict get {F 1 PF 1e-12 FF 1e-15 OHM 1 KOHM 1e3} [string toupper $unit]]
        dict set units $kind [expr {$scale * $prefix}]
    }
    return $units
}

# Names compare without their escapes, which the two writers place differently.
# Lines are taken apart by regexp, since a list command would read the escapes.
proc plain {name} { regsub -all {\\(.)} $name {\1} }

proc scaled {line scale} {
    regexp {^(.*\s)(\S+)$} $line -> head value
    return [format "%s%g" $head [expr {$value * $scale}]]
}

# A line with every index of the name map written out as its name
proc named {line names} {
    if {![dict size $names]} { return $line }
    set fields {}
    foreach field [regexp -all -inline {\S+} $line] {
        if {[regexp {^\*(\d+)(:\S*)?$} $field -> index pin] && [dict exists $names $index]} {
            set field [dict get $names $index]$pin
        }
        lappend fields $field
    }
    return [join $fields " "]
}

# D_NET blocks of the named nets, with capacitance and resistance in the units of the target.
# A writer that names nets and pins by its own name map has the blocks written
# out in full names, since the layout's SPEF numbers them differently.
proc estimated_blocks {file nets units} {
    set stream [open $file]
    set own [spef_units [read $stream 2000]]
    seek $stream 0
    set c_scale [expr {[dict get $own C] / [dict get $units C]}]
    set r_scale [expr {[dict get $own R] / [dict get $units R]}]
    set names {}
    set part ""
    set blocks {}
    set net ""
    while {[gets $stream line] >= 0} {
        if {$net eq ""} {
            regexp {^\*[A-Z_]+} $line part
            if {$part eq "*NAME_MAP" && [regexp {^\*(\d+) (\S+)$} $line -> index name]} {
                dict set names $index $name
                continue
            }
            if {![string match {\*D_NET *} $line]} continue
        }
        set line [named $line $names]
        if {[regexp {^\*D_NET (\S+) } $line -> name] && [plain $name] in $nets} {
            set net [plain $name]
            set section *D_NET
            dict set blocks $net [list [scaled $line $c_scale]]
            continue
        }
        if {$net eq ""} continue
        set fields [regexp -all {\S+} $line]
        if {[string index $line 0] eq "*"} {
            regexp {^\S+} $line section
        } elseif {$section eq "*CAP" && $fields == 3} {
            set line [scaled $line $c_scale]
        } elseif {$section eq "*RES" && $fields == 4} {
            set line [scaled $line $r_scale]
        }
        dict lappend blocks $net $line
        if {$line eq "*END"} { set net "" }
    }
    close $stream
    foreach net $nets {
        if {![dict exists $blocks $net]} { error "no estimate for $net in $file" }
    }
    return $blocks
}

# The layout's SPEF with the named nets' blocks replaced
proc splice {layout estimated nets out} {
    set nets [lmap net $nets { plain $net }]
    set in [open $layout]
    set header [read $in 2000]
    seek $in 0
    set blocks [estimated_blocks $estimated $nets [spef_units $header]]
    set stream [open $out w]
    set indices {}
    set section ""
    set skipping 0
    set replaced {}
    while {[gets $in line] >= 0} {
        if {$skipping} {
            if {$line eq "*END"} { set skipping 0 }
            continue
        }
        regexp {^\*[A-Z_]+} $line section
        if {$section eq "*NAME_MAP" && [regexp {^(\*\d+) (\S+)$} $line -> index name] && [plain $name] in $nets} {
            dict set indices $index [plain $name]
        }
        if {[regexp {^\*D_NET (\S+) } $line -> name]} {
            if {[dict exists $indices $name]} { set name [dict get $indices $name] }
            if {[plain $name] in $nets} {
                puts $stream [join [dict get $blocks [plain $name]] \n]
                lappend replaced [plain $name]
                set skipping 1
                continue
            }
        }
        puts $stream $line
    }
    close $in
    close $stream
    if {[lsort $replaced] ne [lsort $nets]} { error "splice: replaced [join $replaced {, }] of [join $nets {, }] in $layout" }
}

set changed [lsort -unique [list $old_net $leaf]]
foreach corner {slow fast} {
    splice $layout_dir/final_$corner.spef $out_dir/estimated_$corner.spef $changed $out_dir/final_$corner.spef
}
foreach mode {func shift bist} { file copy -force $layout_dir/final_$mode.sdc $out_dir/final_$mode.sdc }
puts "move_bist_clock: parasitics of [join $changed {, }] estimated, the rest as extracted"

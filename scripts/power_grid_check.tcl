# Static IR drop of VDD and VSS for one workload at the fast corner, one session with -exit
set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl

set workload [setting WORKLOAD bist]
set def_file [setting DEF_FILE $layout_dir/final.def]
set out_dir [setting OUT_DIR build/power/$workload]
set scale [setting POWER_SCALE 1.25]
set drop_limit_pct [setting IR_LIMIT_PCT 2.0]
set supply 1.32
set activity_file [setting ACTIVITY_FILE ""]
set activity_scope [setting ACTIVITY_SCOPE ""]
set sram_file [setting SRAM_POWER ""]
set spef_file [setting SPEF_FILE $layout_dir/final_fast.spef]
set annotated_min_pct [setting ANNOTATED_MIN_PCT 95]
set signoff_dir [setting SIGNOFF_POWER_DIR ""]
set design_file [setting DESIGN_FILE $root/design.json]
set period_tolerance_pct 0.5

# Every figure comes from a netlist simulation of the workload, so a missing
# activity or SRAM table stops the check rather than falling back to a guess.
array set workload_sdc {flood constraints/func.sdc flood_timed constraints/func.sdc shift constraints/shift.sdc
    bist constraints/bist.sdc}
if {![info exists workload_sdc($workload)]} {
    puts "power_grid_check: unknown workload '$workload' (flood, flood_timed, shift or bist)"
    exit 1
}
foreach {name path} [list activity $activity_file "SRAM power" $sram_file parasitics $spef_file] {
    if {$path eq "" || ![file isfile $path]} {
        puts "power_grid_check: no $name file for $workload ('$path')"
        exit 1
    }
}
if {$activity_scope eq ""} {
    puts "power_grid_check: no ACTIVITY_SCOPE for $activity_file"
    exit 1
}
file mkdir $out_dir

# design at the fast corner
if {[catch {
    foreach lef $lef_files { read_lef $lef }
    # The SRAMs get their power from the access counts below, so their Liberty stays out.
    # With it read, the analysis would add the timing view's own estimate on top.
    foreach lib $lib_files(fast) {
        if {![string match *RM_IHPSG13* $lib]} { read_liberty $lib }
    }
    read_def $def_file
} message]} {
    puts "power_grid_check: cannot read $def_file: $message"
    exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

read_sdc $root/$workload_sdc($workload)
if {[catch {read_spef $spef_file} message]} {
    puts "power_grid_check: cannot read $spef_file: $message"
    exit 1
}
set clock_period [get_property [get_clocks clk] period]
set clock_mhz [expr {1000.0 / $clock_period}]

# The clock definitions set the activity of the trees above the gates, so the
# constraints must run clk at the period that the simulation ran it at.
package require json
set record_file [file join [file dirname $activity_file] activity.json]
if {![file isfile $record_file]} {
    puts "power_grid_check: no $record_file beside the activity"
    exit 1
}
set channel [open $record_file]
set record [json::json2dict [read $channel]]
close $channel
if {![dict exists $record clk_period_ns]} {
    puts "power_grid_check: $record_file gives no simulated clk period, so the activity predates the period check"
    exit 1
}
set simulated_period [dict get $record clk_period_ns]
set period_off_pct [expr {100.0 * abs($clock_period - $simulated_period) / $simulated_period}]
puts [format "period %s: clk %.4f ns in the simulation (%s), %.4f ns in the constraints" $workload \
    $simulated_period [dict get $record design] $clock_period]
if {$period_off_pct > $period_tolerance_pct} {
    puts [format "power_grid_check: the constraints run clk at %.4f ns, the simulation at %.4f ns" \
        $clock_period $simulated_period]
    exit 1
}

# signal activity from the simulation
if {[catch {read_saif -scope $activity_scope $activity_file} message]} {
    puts "power_grid_check: cannot read $activity_file: $message"
    exit 1
}

# Share of the cell pins whose activity came from the file, as sign-off counts its own.
# Pins of the free-running clock trees take the clock's own activity, see below.
set pins 0
set left_out {}
array set origins {}
foreach inst [get_cells *] {
    if {![string match CORE* [[[sta::sta_to_db_inst $inst] getMaster] getType]]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        if {$origin ni {saif clock} && [llength $left_out] < 10} { lappend left_out [get_full_name $pin] }
    }
}
set annotated [expr {[info exists origins(saif)] ? $origins(saif) : 0}]
set annotated_pct [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "annotated %s: %d of %d cell pins (%.2f%%) from %s" $workload $annotated $pins $annotated_pct $activity_file]
puts "annotated $workload by origin: [lmap origin [lsort [array names origins]] {format {%s %d} $origin $origins($origin)}]"
if {$left_out ne ""} { puts "not from the simulation, first: [join $left_out {, }]" }
if {$annotated_pct < $annotated_min_pct} {
    puts [format "power_grid_check: %.2f%% of the cell pins annotated, under %.0f%%" $annotated_pct $annotated_min_pct]
    exit 1
}

# Clock pins below the clock gates
# A gated branch runs only on the cycles its bank loads, so every pin below a
# gate must carry the simulated activity. The clock definitions' activity is
# left to the trees above the gates, where the simulation shows the same rate.
# The timing view keeps a file's activity on gated branches and muxed clocks,
# which is checked here so that a change of tool cannot count them as running.
set gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set tree_masters {sg13g2_buf_* sg13g2_inv_* sg13g2_dlygate*}
proc master_matches {inst patterns} {
    set master [get_property $inst ref_name]
    foreach pattern $patterns {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}
set gates {}
set front {}
foreach inst [get_cells *] {
    if {[master_matches $inst $gate_masters]} {
        lappend gates $inst
        lappend front {*}[get_pins -of_objects $inst -filter "direction == output"]
    }
}
array set below {}
while {[llength $front]} {
    set driver [lindex $front end]
    set front [lreplace $front end end]
    set below([get_full_name $driver]) $driver
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set below([get_full_name $load]) $load
        set inst [$load instance]
        if {[master_matches $inst $tree_masters]} {
            lappend front {*}[get_pins -of_objects $inst -filter "direction == output"]
        }
    }
}
array set below_origins {}
set wrong {}
foreach {name pin} [array get below] {
    set origin [lindex [get_property $pin activity] 2]
    incr below_origins($origin)
    if {$origin ni {saif constant} && [llength $wrong] < 5} { lappend wrong $name }
}
puts [format "clock pins %s: %d below %d gates, by origin %s; %d above them from the clock definitions" $workload \
    [array size below] [llength $gates] [lmap origin [lsort [array names below_origins]] {format {%s %d} $origin $below_origins($origin)}] \
    [expr {[info exists origins(clock)] ? $origins(clock) : 0}]]
if {$wrong ne ""} {
    puts "power_grid_check: pins below a clock gate without the simulated activity, first: [join $wrong {, }]"
    exit 1
}

# SRAM power from the access counts, one row an instance
set file [open $sram_file]
gets $file
set sram_power 0.0
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master enabled access pins_w leakage total
    set sram_row($name) $total
    set sram_parts($name) [list $master [expr {$access + $pins_w}] 0.0 $leakage $total]
}
close $file
set sram_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists sram_row($name)]} {
        puts "power_grid_check: no SRAM power for [$inst getName] in $sram_file"
        exit 1
    }
    set instance_power([$inst getName]) $sram_row($name)
    set sram_power [expr {$sram_power + $sram_row($name)}]
    unset sram_row($name)
    incr sram_count
}
if {[array size sram_row] || $sram_count == 0} {
    puts "power_grid_check: $sram_file lists SRAMs that the layout lacks: [array names sram_row]"
    exit 1
}

# cell power, taken before the pads leave the supply nets
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set clock_power [lindex $groups 15]
set cell_power 0.0
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match CORE* [[$db_inst getMaster] getType]]} continue
    set powers [sta::instance_power $inst $scene]
    set power [lindex $powers 3]
    set instance_power([$db_inst getName]) $power
    set instance_parts([string map {\\ {}} [get_full_name $inst]]) [list [get_property $inst ref_name] {*}$powers]
    set cell_power [expr {$cell_power + $power}]
}
set total_power [expr {$cell_power + $sram_power}]
report_power > $out_dir/power.rpt

# Pad cells, with the board's loads of the constraints. They stay out of the
# grid model, and go to the table of power by supply.
set channel [open $out_dir/pads.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pad_power 0.0
set pad_count 0
foreach inst [get_cells *] {
    if {![string match PAD* [[[sta::sta_to_db_inst $inst] getMaster] getType]]} continue
    if {[$inst liberty_cell] eq "NULL"} continue
    set powers [sta::instance_power $inst $scene]
    puts $channel [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$powers] \t]
    set pad_power [expr {$pad_power + [lindex $powers 3]}]
    incr pad_count
}
close $channel
puts [format "pads %s: %.2f mW in %d pad cells, beside the core" $workload [expr {1e3 * $pad_power}] $pad_count]

# Every instance's power in the format of sign-off's instances.tsv, for the
# power by group. An SRAM's access and pin energy go in as internal power.
set channel [open $out_dir/instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name [lsort [array names instance_parts]] {
    puts $channel [join [list $name {*}$instance_parts($name)] \t]
}
foreach name [lsort [array names sram_parts]] {
    puts $channel [join [list $name {*}$sram_parts($name)] \t]
}
set pads_channel [open $out_dir/pads.tsv]
gets $pads_channel
while {[gets $pads_channel line] >= 0} { puts $channel $line }
close $pads_channel
close $channel

# Clock network as sign-off groups it: every core cell with a clock on an output,
# the pads left out. Each cell's power holds the switching of the net it drives.
array set clock_part {above 0.0 gates 0.0 below 0.0}
array set clock_cells {above 0 gates 0 below 0}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match CORE* [[$db_inst getMaster] getType]]} continue
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    set clocked 0
    foreach pin $outputs {
        if {[llength [get_property $pin clocks]]} { set clocked 1 }
    }
    if {!$clocked} continue
    if {[master_matches $inst $gate_masters]} {
        set part gates
    } elseif {[info exists below([get_full_name [lindex $outputs 0]])]} {
        set part below
    } else {
        set part above
    }
    set clock_part($part) [expr {$clock_part($part) + $instance_power([$db_inst getName])}]
    incr clock_cells($part)
}
set clock_network [expr {$clock_part(above) + $clock_part(gates) + $clock_part(below)}]
puts [format "clock network %s: %.3f mW in %d cells, above the gates %.3f mW (%d), gates %.3f mW (%d), below them %.3f mW (%d)" \
    $workload [expr {1e3 * $clock_network}] [expr {$clock_cells(above) + $clock_cells(gates) + $clock_cells(below)}] \
    [expr {1e3 * $clock_part(above)}] $clock_cells(above) [expr {1e3 * $clock_part(gates)}] $clock_cells(gates) \
    [expr {1e3 * $clock_part(below)}] $clock_cells(below)]

# Sign-off's clock network for the same layout, from its instance powers and its
# own cell groups. It measures the flood only.
# Margin 8%: our parasitics are the nominal extraction, sign-off's fast corner takes 0.88 of the wire capacitance, and half the clock power is switching.
set clock_margin_pct 8.0
set signoff_clock ""
if {$workload ne "flood"} {
    puts "clock network $workload: not compared, sign-off measures the zero-delay flood only"
} elseif {$signoff_dir eq ""} {
    puts "clock network $workload: not compared, SIGNOFF_POWER_DIR is not set"
} else {
    set report [file join [file dirname $signoff_dir] report.json]
    foreach file [list $signoff_dir/instances.tsv $signoff_dir/clocks.log $report] {
        if {![file isfile $file]} {
            puts "power_grid_check: no sign-off file $file"
            exit 1
        }
    }
    package require json
    set channel [open $report]
    set inputs [dict get [json::json2dict [read $channel]] inputs]
    close $channel
    set def_sha [lindex [exec sha256sum $def_file] 0]
    if {$def_sha ni [dict values $inputs]} {
        puts "power_grid_check: sign-off's run in [file dirname $signoff_dir] was not of $def_file"
        exit 1
    }
    # Both grades' design files differ in the core period alone, so this ties the run to the grade.
    set design_sha [lindex [exec sha256sum $design_file] 0]
    if {$design_sha ni [dict values $inputs]} {
        puts "power_grid_check: sign-off's run in [file dirname $signoff_dir] was not of [file tail $design_file]"
        exit 1
    }
    set channel [open $signoff_dir/clocks.log]
    array set signoff_clocked {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^GROUP clock (\S+)$} $line -> name]} { set signoff_clocked($name) 1 }
    }
    close $channel
    set channel [open $signoff_dir/instances.tsv]
    gets $channel
    set signoff_clock 0.0
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name master - - - power
        if {![info exists signoff_clocked($name)]} continue
        set db_master [[ord::get_db] findMaster $master]
        if {$db_master eq "NULL" || ![string match CORE* [$db_master getType]]} continue
        set signoff_clock [expr {$signoff_clock + $power}]
    }
    close $channel
    if {$signoff_clock <= 0.0} {
        puts "power_grid_check: no clock network in $signoff_dir"
        exit 1
    }
    set difference [expr {100.0 * ($clock_network - $signoff_clock) / $signoff_clock}]
    puts [format "clock network %s: %.3f mW, sign-off's %.3f mW, %+.1f%% (margin %.0f%%)" $workload \
        [expr {1e3 * $clock_network}] [expr {1e3 * $signoff_clock}] $difference $clock_margin_pct]
    if {abs($difference) > $clock_margin_pct} {
        puts [format "power_grid_check: clock network %.1f%% off sign-off's, beyond %.0f%%" $difference $clock_margin_pct]
        exit 1
    }
}
puts [format "power %s: cells %.2f mW (clock network %.2f mW), SRAMs %.2f mW (%d), total %.2f mW, at %.2f x %.2f mW (clk %.1f MHz)" \
    $workload [expr {1e3 * $cell_power}] [expr {1e3 * $clock_power}] [expr {1e3 * $sram_power}] $sram_count \
    [expr {1e3 * $total_power}] $scale [expr {1e3 * $scale * $total_power}] $clock_mhz]
set channel [open $out_dir/power.tsv w]
puts $channel "workload\tcells_mw\tclock_mw\tsram_mw\ttotal_mw\tscale\tannotated_pins\tpins\tannotated_pct"
puts $channel [join [list $workload [format %.3f [expr {1e3 * $cell_power}]] [format %.3f [expr {1e3 * $clock_power}]] \
    [format %.3f [expr {1e3 * $sram_power}]] [format %.3f [expr {1e3 * $total_power}]] $scale $annotated $pins \
    [format %.2f $annotated_pct]] \t]
puts $channel "clock_network_mw\t[format %.3f [expr {1e3 * $clock_network}]]"
if {$signoff_clock ne ""} { puts $channel "signoff_clock_mw\t[format %.3f [expr {1e3 * $signoff_clock}]]" }
puts $channel "pads_mw\t[format %.3f [expr {1e3 * $pad_power}]]"
puts $channel "clk_period_ns\t[format %.4f $clock_period]"
close $channel

# The grid solver adds the timing view's own power to the power it is given,
# which doubled the current once activity was read. So every pin is set idle
# and every clock slowed to a period of 1 s, and what the timing view still
# gives an instance is taken off its power below. Deleting the clocks or holding
# their sources with case analysis crashes the power engine.
set_power_activity -global -density 0 -duty 0
set_power_activity -pins [get_pins -hierarchical *] -density 0 -duty 0
foreach clock [all_clocks] {
    create_clock -name [get_name $clock] -period 1e9 [get_property $clock sources]
}
set left_over 0.0
foreach inst [get_cells *] {
    set name [[sta::sta_to_db_inst $inst] getName]
    if {![info exists instance_power($name)]} continue
    set own($name) [lindex [sta::instance_power $inst $scene] 3]
    set left_over [expr {$left_over + $own($name)}]
}
puts [format "timing view left %s: %.3f mW, taken off the instance powers" $workload [expr {1e3 * $left_over}]]
if {$left_over > 0.5 * $scale * $total_power} {
    puts [format "power_grid_check: the timing view still gives %.3f mW" [expr {1e3 * $left_over}]]
    exit 1
}

# Core supply pins of the pad cells: where each net meets them is where its current enters
set core_pads {sg13g2_IOPadVdd sg13g2_IOPadVss}

# A master's pin box in die coordinates, for the orientations that pads take
proc place_box {inst box} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set origin [$inst getBBox]
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0 { lappend corners $x $y }
            R90 { lappend corners [expr {$height - $y}] $x }
            R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
            R270 { lappend corners $y [expr {$width - $x}] }
            MX { lappend corners $x [expr {$height - $y}] }
            MY { lappend corners [expr {$width - $x}] $y }
            MXR90 { lappend corners $y $x }
            MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
        }
    }
    lassign $corners x0 y0 x1 y1
    set dx [$origin xMin]
    set dy [$origin yMin]
    return [list [expr {min($x0, $x1) + $dx}] [expr {min($y0, $y1) + $dy}] [expr {max($x0, $x1) + $dx}] [expr {max($y0, $y1) + $dy}]]
}

foreach net {VDD VSS} {
    set pin_boxes($net) {}
    set pads_fed($net) {}
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] || [string match BLOCK* [$master getType]]} continue
    if {[$master getName] in $core_pads} {
        foreach {pin net} {vdd VDD vss VSS} {
            foreach mpin [[$master findMTerm $pin] getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend pin_boxes($net) [list [$inst getName] [[$box getTechLayer] getName] \
                        {*}[place_box $inst $box]]
                }
            }
        }
    }
    # Pads and bond pads draw from their own supplies, and the pad ring bus stays out of the
    # grid model, so they leave the core nets for the analysis.
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in {VDD VSS}} { $iterm disconnect }
    }
}

# The ports of VDD and VSS sit on one bond pad each, away from the grid, so their pins go too.
# Left in, the connectivity walk can start on one and find nothing else.
foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}

proc write_sources {net file} {
    set voltage [expr {$net eq "VDD" ? $::supply : 0.0}]
    set channel [open $file w]
    set count 0
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$wire getTechLayer] getName]]
            }
            foreach pin $::pin_boxes($net) {
                lassign $pin pad pin_layer x0 y0 x1 y1
                if {$pin_layer ni $layers} continue
                set left [expr {max($x0, [$wire xMin])}]
                set bottom [expr {max($y0, [$wire yMin])}]
                set right [expr {min($x1, [$wire xMax])}]
                set top [expr {min($y1, [$wire yMax])}]
                if {$left >= $right || $bottom >= $top} continue
                set size [expr {min($right - $left, $top - $bottom)}]
                puts $channel [format "%.3f, %.3f, %.3f, %.3f" [um [expr {($left + $right) / 2.0}]] \
                    [um [expr {($bottom + $top) / 2.0}]] [um $size] $voltage]
                if {$pad ni $::pads_fed($net)} { lappend ::pads_fed($net) $pad }
                incr count
            }
        }
    }
    close $channel
    return $count
}

# grid shapes for the current density check
proc write_shapes {file} {
    set channel [open $file w]
    puts $channel "net,kind,layer,cuts,xmin,ymin,xmax,ymax"
    foreach net {VDD VSS} {
        foreach swire [[$::block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                set box [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
                if {![$wire isVia]} {
                    puts $channel [join [list $net wire [[$wire getTechLayer] getName] 0 {*}$box] ,]
                    continue
                }
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                foreach cut_box [$via getBoxes] {
                    set layer [$cut_box getTechLayer]
                    if {[$layer getType] ne "CUT"} continue
                    set cuts([$layer getName]) [expr {[info exists cuts([$layer getName])] ? $cuts([$layer getName]) + 1 : 1}]
                }
                foreach {layer count} [array get cuts] {
                    puts $channel [join [list $net via $layer $count {*}$box] ,]
                }
                array unset cuts
            }
        }
    }
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::sram_masters} continue
        set box [$inst getBBox]
        puts $channel [join [list [$inst getName] sram - 0 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] ,]
    }
    close $channel
}
write_shapes $out_dir/shapes.csv

# Every instance gets its measured power times the scale, less what the timing
# view adds. The density check compares the solver's total with what it got.
set given 0.0
set excess 0.0
foreach name [array names instance_power] {
    set power [expr {$scale * $instance_power($name) - ([info exists own($name)] ? $own($name) : 0.0)}]
    if {$power < 0.0} {
        set excess [expr {$excess - $power}]
        set power 0.0
    }
    set_pdnsim_inst_power -inst $name -power $power
    set given [expr {$given + $power}]
}
# Where the timing view gives an instance more than we do, the solver sees the
# larger figure, which errs high. Only a small share of that is allowed.
puts [format "timing view above ours %s: %.3f mW in all" $workload [expr {1e3 * $excess}]]
if {$excess > 0.01 * $scale * $total_power} {
    puts [format "power_grid_check: the timing view gives %.3f mW more than we measured" [expr {1e3 * $excess}]]
    exit 1
}
set channel [open $out_dir/power.tsv a]
puts $channel "given_mw\t[format %.3f [expr {1e3 * $given}]]"
close $channel

# drop per net
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $out_dir/ir.tsv w]
puts $summary "workload\tnet\tpower_mw\tscale\tdrop_mv\tdrop_scaled_mv\tdrop_scaled_pct\tlimit_pct\tworst_instance\tx_um\ty_um\tverdict"
set failures 0
foreach net {VDD VSS} {
    set sources [write_sources $net $out_dir/$net.vsrc]
    if {[llength $pads_fed($net)] < 5} {
        puts "power_grid_check: $net meets [llength $pads_fed($net)] of 5 core supply pads ($pads_fed($net))"
        exit 1
    }
    puts "sources $net: $sources at [join [lsort $pads_fed($net)] {, }]"
    analyze_power_grid -net $net -vsrc $out_dir/$net.vsrc -enable_em \
        -em_outfile $out_dir/$net.current.csv -voltage_file $out_dir/$net.voltage.csv

    # worst drop at a cell pin, from the voltage file
    set file [open $out_dir/$net.voltage.csv]
    gets $file
    set worst 0.0
    set worst_instance ""
    set worst_x 0.0
    set worst_y 0.0
    set pins 0
    while {[gets $file line] >= 0} {
        set fields [split $line ,]
        set voltage [lindex $fields end]
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        if {$drop > $worst} {
            set worst $drop
            lassign $fields worst_instance - - worst_x worst_y
        }
        incr pins
    }
    close $file
    if {$pins == 0} {
        puts "power_grid_check: no cell pin voltages for $net"
        exit 1
    }
    set scaled $worst
    set worst [expr {$scaled / $scale}]
    set scaled_pct [expr {100.0 * $scaled / $supply}]
    set ok [expr {$scaled_pct <= $drop_limit_pct}]
    if {!$ok} { incr failures }
    puts [format "ir %-5s %-3s %s  drop %.2f mV at peak, %.2f mV = %.2f%% at %.2f x (limit %.2f%%), worst at %s (%.1f, %.1f)" \
        $workload $net [expr {$ok ? "pass" : "FAIL"}] [expr {1e3 * $worst}] [expr {1e3 * $scaled}] \
        $scaled_pct $scale $drop_limit_pct $worst_instance $worst_x $worst_y]
    puts $summary [join [list $workload $net [format %.2f [expr {1e3 * $total_power}]] $scale [format %.3f [expr {1e3 * $worst}]] \
        [format %.3f [expr {1e3 * $scaled}]] [format %.3f $scaled_pct] $drop_limit_pct $worst_instance $worst_x $worst_y \
        [expr {$ok ? "pass" : "FAIL"}]] \t]
}
close $summary
exit [expr {$failures ? 1 : 0}]

# Clock insertion, skew, slew and clock pins of the routed chip by mode and corner,
# and the clock networks, reset trees and SRAM clock pins of function mode (router, -exit)
set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set def_file [setting DEF_FILE $layout_dir/final.def]
set report_file [setting REPORT_FILE $layout_dir/clock_report.txt]
set modes [setting CLOCK_MODES {func shift bist}]
set corners [setting CLOCK_CORNERS {slow fast}]
set clock_names {clk adc_clk spi_sck evt_clk ccd_clk}

# Registers on port paths must sit within the larger of 3% of the period and
# 500 ps of their clock's mean arrival. That is the sign-off rule for a chip
# with macros, and the port budgets in the SDC count from that mean.
set port_fraction 0.03
set port_floor 0.5

# The kit's Liberty times read data from the functional clock pin alone, so a
# BIST clock pin that arrives later than its functional pin makes BIST reads
# late while timing reports them met. Both pins of a port must stay within
# 20 ps of each other at both corners.
set sram_pin_limit 0.020
set sram_macros 13

proc sum {values} { tcl::mathop::+ 0.0 {*}$values }
proc known {object} { expr {$object ne "" && $object ne "NULL"} }
proc figure {value pattern} {
    if {$value eq "-"} { return - }
    regsub {^-(0\.0*)$} [format $pattern $value] {\1}
}

# Cells and nets of a clock's network, from its source to the register and
# macro clock pins, through every cell whose output carries the clock as the
# mode's case analysis leaves it. Nets at a port (the pad's own wire) and pad
# cells are left out. Returns a dict of nets, cells by kind and levels.
proc clock_network {clock} {
    set name [get_name $clock]
    set network [dict create nets {} buffers {} inverters {} gates {} others {} levels 0 sinks 0]
    set frontier {}
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            lappend frontier [list [get_nets -quiet [get_full_name $source]] 0]
        } else {
            lappend frontier [list [get_nets -quiet -of_objects $source] 0]
        }
    }
    set seen {}
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net level
            if {$net eq "" || $net eq "NULL"} continue
            set net_name [get_full_name $net]
            if {[dict exists $seen $net_name]} continue
            dict set seen $net_name 1
            if {![llength [get_ports -quiet -of_objects $net]]} { dict lappend network nets $net_name }
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                set outputs {}
                foreach output [get_pins -quiet -of_objects $cell -filter "direction==output"] {
                    if {$name in [lmap item [get_property $output clocks] { get_name $item }]} { lappend outputs $output }
                }
                if {[dict exists $::clock_pins [get_full_name $pin]]} {
                    dict incr network sinks
                    if {$level > [dict get $network levels]} { dict set network levels $level }
                    continue
                }
                if {![llength $outputs]} continue
                switch -glob $master {
                    sg13g2_IOPad* { set kind pad }
                    sg13g2_buf_* { set kind buffers }
                    sg13g2_inv_* { set kind inverters }
                    sg13g2_*lgcp_* { set kind gates }
                    default { set kind others }
                }
                set step 1
                if {$kind eq "pad"} {
                    set step 0
                } elseif {[get_full_name $cell] ni [dict get $network $kind]} {
                    dict lappend network $kind [get_full_name $cell]
                }
                foreach output $outputs {
                    lappend next [list [get_nets -of_objects $output] [expr {$level + $step}]]
                }
            }
        }
        set frontier $next
    }
    return $network
}

# pin, wire and total capacitance of a net at the loaded corner, pF
proc net_capacitance {net} {
    with_output_to_variable text "report_net -digits 6 {$net}"
    set values {}
    foreach kind {Pin Wire Total} {
        if {![regexp "$kind capacitance: (\\S+)" $text -> range]} { error "no $kind capacitance for $net" }
        lappend values [lindex [split $range -] end]
    }
    return $values
}

# routed wire length of each net, um
proc routed_lengths {nets file} {
    report_wire_length -net $nets -detailed_route -file $file
    set lengths {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[llength $line] >= 3 && [lindex $line 0] ne "tool"} { dict set lengths [lindex $line 1] [lindex $line 2] }
    }
    close $stream
    return $lengths
}

# clock pins of the register that a path starts or ends on, none for a port
proc register_clock_pins {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return {} }
    get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock==1"
}

# clocked, or what keeps every clock of the mode from a clock pin
proc clock_pin_state {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![known $net]} { return floating }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {![llength $drivers] && ![llength [get_ports -quiet -of_objects $net -filter "direction==input"]]} {
        return undriven
    }
    if {![llength [get_property $pin clocks]]} {
        foreach driver $drivers {
            switch -glob [get_property [get_cells -of_objects $driver] ref_name] {
                sg13g2_tielo* { return "tied low" }
                sg13g2_tiehi* { return "tied high" }
            }
        }
        return unclocked
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "no arrival" }
    return clocked
}

# macro class by instance name, as the floorplan groups them
proc sram_class {name} {
    if {[regexp {u_fifo} $name]} { return fifo }
    if {[regexp {g_bias} $name]} { return bias }
    if {[regexp {u_lb} $name]} { return line }
    return -
}

# net and rising arrival of one macro clock pin, or what is wrong with it
proc sram_clock_pin {inst name} {
    set pin [get_pins -quiet $inst/$name]
    if {![llength $pin]} { return [list missing - -] }
    set net [get_nets -quiet -of_objects $pin]
    if {![known $net]} { return [list unconnected - -] }
    set net_name [get_full_name $net]
    if {![llength [get_pins -quiet -of_objects $net -filter "direction==output"]] &&
        ![llength [get_ports -quiet -of_objects $net]]} {
        return [list undriven $net_name -]
    }
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        return [list "not on clk" $net_name -]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return [list "no arrival" $net_name -] }
    return [list ok $net_name $arrival]
}

# Clock pins of the registers that capture a port's read data. A port that
# only writes has none, so those that launch its inputs stand in.
proc sram_port_registers {inst port} {
    set pins {}
    set read [get_pins -quiet $inst/${port}_DOUT*]
    if {[llength $read]} {
        foreach path [find_timing_paths -through $read -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock [get_property $path endpoint_clock]
            if {![known $clock] || [get_name $clock] ne "clk"} continue
            foreach pin [register_clock_pins [get_property $path endpoint]] { dict set pins [get_full_name $pin] $pin }
        }
    }
    if {[dict size $pins]} { return [list capture [dict values $pins]] }

    set inputs {}
    foreach name {ADDR* DIN* MEN WEN REN} { lappend inputs {*}[get_pins -quiet $inst/${port}_$name] }
    if {[llength $inputs]} {
        foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1000 -unique_paths_to_endpoint] {
            set clock [get_property $path startpoint_clock]
            if {![known $clock] || [get_name $clock] ne "clk"} continue
            foreach pin [register_clock_pins [get_property $path startpoint]] { dict set pins [get_full_name $pin] $pin }
        }
    }
    return [list launch [dict values $pins]]
}

# One row for each port of each macro: both clock pins and the registers
proc sram_rows {mode corner} {
    set rows {}
    foreach inst [lsort [lmap cell [get_cells *] { get_full_name $cell }]] {
        set master [get_property [get_cells $inst] ref_name]
        if {$master ni $::sram_masters} continue
        set ports A
        if {[string match *_2P_* $master]} { set ports {A B} }
        foreach port $ports {
            set functional [sram_clock_pin $inst ${port}_CLK]
            set bist [sram_clock_pin $inst ${port}_BIST_CLK]
            lassign [sram_port_registers $inst $port] basis pins
            set mean -
            if {[llength $pins]} {
                set mean [expr {[sum [lmap pin $pins { get_property $pin arrival_max_rise }]] / [llength $pins]}]
            }
            lappend rows [list $mode $corner $inst sram $port [sram_class $inst] {*}$functional {*}$bist \
                              $basis [llength $pins] $mean]
        }
    }
    return $rows
}

# One session for one mode at one corner, so that pin arrivals belong to that corner alone
proc measure {mode corner sdc spef rows_file} {
    global lef_files lib_files def_file clock_names port_fraction port_floor
    foreach lef $lef_files { read_lef $lef }
    define_corners $corner
    foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
    read_def $def_file

    # The written constraints name the slow library for the board's drivers, so
    # a fast session reads a copy that names its own.
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set library [file rootname [file tail [lindex $lib_files($corner) 0]]]
    set corner_sdc [file rootname $rows_file].sdc
    set stream [open $corner_sdc w]
    puts $stream [regsub -all -- {-library \S+} $text "-library $library"]
    close $stream
    read_sdc $corner_sdc
    read_spef -corner $corner $spef

    # Port registers capture an input timed against their own clock, or launch
    # an output timed against that clock or against a clock forwarded at a port.
    # Crossings from ports are bounded without clock latency, so they are left out.
    set port_pins {}
    foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 10 -unique_paths_to_endpoint] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {![known $launch] || ![known $capture] || [get_name $launch] ne [get_name $capture]} continue
        foreach pin [register_clock_pins [get_property $path endpoint]] {
            dict set port_pins [get_full_name $pin] 1
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {![known $launch] || ![known $capture]} continue
        set forwarded [llength [get_ports -quiet [lmap pin [get_property $capture sources] { get_full_name $pin }]]]
        if {[get_name $launch] ne [get_name $capture] && !$forwarded} continue
        foreach pin [register_clock_pins [get_property $path startpoint]] {
            dict set port_pins [get_full_name $pin] 1
        }
    }

    set rows {}
    foreach name $clock_names {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} {
            lappend rows [list $mode $corner $name absent]
            continue
        }
        # A generated clock has its period only after the timing update above.
        set period [get_property $clock period]
        set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]

        # arrivals at every register and macro clock pin of this clock
        set latencies {}
        set slews {}
        set port_latencies {}
        set unbuffered 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            # Registers of the divided clocks are listed under clk as well.
            set pin_clocks [lmap item [get_property $pin clocks] { get_name $item }]
            if {$name ni $pin_clocks} continue
            set latency [get_property $pin arrival_max_rise]
            lappend latencies $latency
            lappend slews [get_property $pin slew_max]
            if {[dict exists $port_pins [get_full_name $pin]]} { lappend port_latencies $latency }
            foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
                if {[get_full_name $driver] in $sources ||
                    [string match sg13g2_IOPad* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    incr unbuffered
                }
            }
        }
        set count [llength $latencies]
        if {!$count} {
            lappend rows [list $mode $corner $name [format %.4f $period] [get_property $clock is_propagated] 0]
            continue
        }
        set minimum [tcl::mathfunc::min {*}$latencies]
        set maximum [tcl::mathfunc::max {*}$latencies]
        set mean [expr {[sum $latencies] / $count}]
        set deviation ""
        foreach latency $port_latencies {
            set offset [expr {abs($latency - $mean)}]
            if {$deviation eq "" || $offset > $deviation} { set deviation $offset }
        }
        set limit [expr {max($port_fraction * $period, $port_floor)}]
        lappend rows [list $mode $corner $name [format %.4f $period] [get_property $clock is_propagated] $count \
                          $unbuffered [llength $port_latencies] $minimum $maximum $mean \
                          [tcl::mathfunc::max {*}$slews] $deviation $limit]
    }

    # Clock pins of every register, latch, clock gate and macro. The spare
    # flops are placed with their clock pin on the low tie of their cluster,
    # so they are counted apart and pass only while they stay on it.
    set sequential_pins {}
    foreach pin [all_registers -clock_pins] { dict set sequential_pins [get_full_name $pin] $pin }
    foreach pin [get_pins -quiet -hierarchical -filter "is_clock==1"] { dict set sequential_pins [get_full_name $pin] $pin }
    set clocked 0
    set spares 0
    set failing {}
    dict for {name pin} $sequential_pins {
        set state [clock_pin_state $pin]
        if {$state eq "clocked"} {
            incr clocked
        } elseif {$state eq "tied low" && [string match spare_* [get_full_name [get_cells -of_objects $pin]]]} {
            incr spares
        } else {
            lappend failing [list $name $state]
        }
    }
    lappend rows [list $mode $corner - clock_pins [dict size $sequential_pins] $clocked $spares $failing]

    # setup skew as the timer reports it, uncertainty and pessimism removal included
    with_output_to_variable text "report_clock_skew -scenes $corner"
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> name]} continue
        if {[regexp {^\s*(-?[\d.]+) setup skew} $line -> skew]} {
            lappend rows [list $mode $corner $name sta_skew $skew]
        }
    }

    # Networks and reset trees of function mode. Switching power counts
    # C * V^2 * f on every net of the network with the extracted wire and the
    # pins, at the corner's supply and each clock's own frequency. Branches
    # behind clock gates are counted as if their gates were always open.
    if {$mode eq "func"} {
        if {![regexp {_(\d+)p(\d+)V_} [file tail [lindex $lib_files($corner) 0]] -> volts hundredths]} {
            error "no supply voltage in the $corner library name"
        }
        set supply [expr {$volts + [scan $hundredths %d] / 100.0}]
        set ::clock_pins {}
        foreach pin [all_registers -clock_pins] { dict set ::clock_pins [get_full_name $pin] 1 }
        foreach name $clock_names {
            set clock [get_clocks -quiet $name]
            if {$clock eq ""} continue
            set network [clock_network $clock]
            set nets [dict get $network nets]
            set lengths [routed_lengths $nets [file rootname $rows_file]_$name.wires]
            set wire 0.0
            set pins 0.0
            set length 0.0
            foreach net $nets {
                lassign [net_capacitance $net] pin_cap wire_cap total
                set wire [expr {$wire + $wire_cap}]
                set pins [expr {$pins + $pin_cap}]
                if {[dict exists $lengths $net]} { set length [expr {$length + [dict get $lengths $net]}] }
            }
            set frequency [expr {1000.0 / [get_property $clock period]}]
            set power [expr {($wire + $pins) * $supply * $supply * $frequency / 1000.0}]
            lappend rows [list $mode $corner $name network [dict get $network sinks] \
                              [llength [dict get $network buffers]] [llength [dict get $network inverters]] \
                              [llength [dict get $network gates]] [llength [dict get $network others]] \
                              [dict get $network levels] [llength $nets] $length $wire $pins $frequency $supply $power]
        }
        foreach row [reset_tree_rows] {
            lappend rows [list $mode $corner [lindex $row 0] reset {*}[lrange $row 1 end]]
        }
        lappend rows {*}[sram_rows $mode $corner]
    }

    set stream [open $rows_file w]
    puts $stream [join $rows \n]
    close $stream
}

if {[setting CLOCK_MODE ""] ne ""} {
    set mode $::env(CLOCK_MODE)
    set corner $::env(CLOCK_CORNER)
    measure $mode $corner $layout_dir/final_$mode.sdc $layout_dir/final_$corner.spef $::env(ROWS_FILE)
    exit 0
}

# one child session for each mode and corner
set work [file rootname $report_file]_sessions
file mkdir $work
set failures {}
set rows {}
foreach mode $modes {
    foreach corner $corners {
        set rows_file $work/${mode}_$corner.rows
        set log $work/${mode}_$corner.log
        file delete $rows_file
        foreach input [list $def_file $layout_dir/final_$mode.sdc $layout_dir/final_$corner.spef] {
            if {![file readable $input]} { lappend failures "$mode $corner: no $input" }
        }
        if {[catch {exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner ROWS_FILE=$rows_file \
                        [info nameofexecutable] -no_splash -exit [info script] > $log 2>@1}] ||
            ![file readable $rows_file]} {
            lappend failures "$mode $corner: measurement did not finish, see $log"
            continue
        }
        set stream [open $rows_file]
        foreach line [split [string trim [read $stream]] \n] { lappend rows $line }
        close $stream
    }
}

# table and verdicts
set skews {}
set networks {}
set resets {}
set srams {}
set clock_pins {}
foreach row $rows {
    switch -- [lindex $row 3] {
        clock_pins { dict set clock_pins [lindex $row 0]/[lindex $row 1] [lrange $row 4 end] }
        sta_skew { dict set skews [join [lrange $row 0 2] /] [lindex $row 4] }
        network { dict set networks [lindex $row 1]/[lindex $row 2] [lrange $row 4 end] }
        reset { dict set resets [lindex $row 1]/[lindex $row 2] [lrange $row 4 end] }
        sram { dict set srams [list [lindex $row 2] [lindex $row 4]] [lindex $row 1] [lrange $row 5 end] }
    }
}
set lines {}
lappend lines [format "%-6s %-5s %-8s %8s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s  %s" \
    mode corner clock period regs ports min max mean spread sta port limit slew verdict]
lappend lines [format "%-6s %-5s %-8s %8s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s" \
    "" "" "" ns "" "" ns ns ns ns ns ns ns ps]
foreach row $rows {
    lassign $row mode corner name period propagated count unbuffered ports minimum maximum mean slew deviation limit
    if {$period in {sta_skew network reset sram clock_pins}} continue
    set key $mode/$corner/$name
    if {$period eq "absent"} {
        lappend lines [format "%-6s %-5s %-8s %8s" $mode $corner $name "not in this mode"]
        continue
    }
    set problems {}
    if {!$propagated} { lappend problems "not propagated" }
    if {!$count} { lappend problems "no registers" }
    if {$count && $unbuffered} { lappend problems "$unbuffered registers without a tree" }
    if {$count && $deviation ne "" && $deviation > $limit} {
        lappend problems [format "port register %.3f ns from the mean" $deviation]
    }
    if {[llength $problems]} { lappend failures "$key: [join $problems {, }]" }
    if {!$count} {
        lappend lines [format "%-6s %-5s %-8s %8.3f %6d  %s" $mode $corner $name $period 0 [join $problems {, }]]
        continue
    }
    set sta_skew -
    if {[dict exists $skews $key]} { set sta_skew [format %.3f [dict get $skews $key]] }
    set port -
    if {$deviation ne ""} { set port [format %.3f $deviation] }
    lappend lines [format "%-6s %-5s %-8s %8.3f %6d %6d %7.3f %7.3f %7.3f %7.3f %7s %7s %7.3f %7.0f  %s" \
        $mode $corner $name $period $count $ports $minimum $maximum $mean [expr {$maximum - $minimum}] \
        $sta_skew $port $limit [expr {1000 * $slew}] \
        [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "pass"}]]
}
lappend lines ""
lappend lines "min, max, mean: rising arrival at the register and macro clock pins, from the clock's source"
lappend lines "spread: max minus min; sta: setup skew from report_clock_skew; slew: largest at a clock pin"
lappend lines "port: largest distance of a port register from the mean; limit: 3% of the period or 0.5 ns, the larger"

# clock pins of every mode, failing pins by mode with their state at each corner
lappend lines ""
lappend lines [format "%-6s %-5s %7s %7s %7s %7s  %s" mode corner pins clocked spare failing verdict]
foreach mode $modes {
    set states {}
    foreach corner $corners {
        if {![dict exists $clock_pins $mode/$corner]} {
            lappend lines [format "%-6s %-5s %7s" $mode $corner "not measured"]
            lappend failures "$mode clock pins: not measured at $corner"
            continue
        }
        lassign [dict get $clock_pins $mode/$corner] total clocked spares failing
        set verdict pass
        if {!$total} {
            set verdict "FAIL no clock pins"
            lappend failures "$mode clock pins: none found at $corner"
        } elseif {[llength $failing]} {
            set verdict "FAIL [llength $failing] reached by no clock"
        }
        lappend lines [format "%-6s %-5s %7d %7d %7d %7d  %s" $mode $corner $total $clocked $spares [llength $failing] $verdict]
        foreach item $failing { dict set states [lindex $item 0] $corner [lindex $item 1] }
    }
    if {![dict size $states]} continue
    set named {}
    foreach pin [lsort -dictionary [dict keys $states]] {
        set by_corner [dict get $states $pin]
        if {[dict size $by_corner] == [llength $corners] && [llength [lsort -unique [dict values $by_corner]]] == 1} {
            lappend named "$pin [lindex [dict values $by_corner] 0]"
        } else {
            lappend named "$pin [join [lmap {corner state} $by_corner { string cat $state " at " $corner }] { and }]"
        }
    }
    set shown [lrange $named 0 9]
    if {[llength $named] > 10} { lappend shown "and [expr {[llength $named] - 10}] more" }
    lappend failures "$mode clock pins: [llength $named] reached by no clock: [join $shown {, }]"
}
lappend lines ""
lappend lines "pins: clock pins of every register, latch, clock gate and macro; clocked: reached by one of the"
lappend lines "mode's clocks through the tree, with an arrival; spare: flops of the spare clusters, whose clock"
lappend lines "pin is tied low by the tie cell of their cluster. A failing pin is floating (on no net), undriven,"
lappend lines "tied, unclocked (no clock of the mode reaches it) or has no arrival."

# clock networks of function mode
set arrivals {}
foreach row $rows {
    lassign $row mode corner name period propagated count unbuffered ports minimum maximum mean
    if {$mode eq "func" && $period ni {absent sta_skew network reset sram clock_pins} && $count} {
        dict set arrivals $corner/$name [list $mean $maximum [expr {$maximum - $minimum}]]
    }
}
lappend lines ""
lappend lines [format "%-8s %6s %6s %5s %5s %5s %5s %6s %9s %7s %7s %7s %7s   %-17s   %-17s" \
    clock MHz sinks bufs invs gates other levels wire wire pins total power "slow: mean max" "fast: mean max"]
lappend lines [format "%-8s %6s %6s %5s %5s %5s %5s %6s %9s %7s %7s %7s %7s   %-17s   %-17s" \
    "" "" "" "" "" "" "" "" um pF pF pF mW "spread, ns" "spread, ns"]
set total_power 0.0
set total_cap 0.0
set supply ""
foreach name $clock_names {
    if {![dict exists $networks fast/$name]} {
        if {[lsearch -exact $modes func] >= 0 && [lsearch -exact $corners fast] >= 0} {
            lappend failures "func fast $name: no clock network measured"
        }
        continue
    }
    lassign [dict get $networks fast/$name] sinks buffers inverters gates others levels count length wire pins frequency supply power
    set total_power [expr {$total_power + $power}]
    set total_cap [expr {$total_cap + $wire + $pins}]
    set columns {}
    foreach corner {slow fast} {
        if {[dict exists $arrivals $corner/$name]} {
            lappend columns [format "%5.3f %5.3f %5.3f" {*}[dict get $arrivals $corner/$name]]
        } else {
            lappend columns -
        }
    }
    lappend lines [format "%-8s %6.1f %6d %5d %5d %5d %5d %6d %9.0f %7.2f %7.2f %7.2f %7.3f   %-17s   %-17s" \
        $name $frequency $sinks $buffers $inverters $gates $others $levels $length $wire $pins \
        [expr {$wire + $pins}] $power {*}$columns]
}
if {$supply ne ""} {
    lappend lines [format "%-8s %6s %6s %5s %5s %5s %5s %6s %9s %7s %7s %7.2f %7.3f" \
        total "" "" "" "" "" "" "" "" "" "" $total_cap $total_power]
    lappend lines ""
    lappend lines "Function mode. Cells, levels and wire from the source to the register and macro clock pins,"
    lappend lines "the pads and their port wire left out; other: clock muxes. Capacitance extracted at the fast"
    lappend lines [format "corner; power: switching of that capacitance, C * V^2 * f at %.2f V and each clock's own" $supply]
    lappend lines "frequency, with every clock gate taken as open. Slow and fast: mean and latest rising arrival"
    lappend lines "at the clock pins from the clock's source, and their spread."
}

# reset trees of function mode
if {[dict size $resets]} {
    lappend lines ""
    lappend lines [format "%-34s %6s %7s %6s %11s %11s %9s %9s" "reset tree" sinks buffers levels \
        "slow first" "slow last" recovery removal]
    lappend lines [format "%-34s %6s %7s %6s %11s %11s %9s %9s" "" "" "" "" ns ns "slow ns" "fast ns"]
    foreach key [lsort [dict keys $resets slow/*]] {
        set name [lindex [split $key /] 1]
        lassign [dict get $resets $key] sinks buffers levels first last recovery
        set removal -
        if {[dict exists $resets fast/$name]} { set removal [format %.3f [lindex [dict get $resets fast/$name] end]] }
        lappend lines [format "%-34s %6d %7d %6d %11.3f %11.3f %9.3f %9s" $name $sinks $buffers $levels \
            $first $last $recovery $removal]
    }
    lappend lines ""
    lappend lines "Buffers and levels between the synchronizer's output and the reset pins; first and last: the"
    lappend lines "rising arrival at the reset pins after that at the synchronizer's output, at the slow corner."
}

# functional and BIST clock pins of the macros, function mode
if {[info exists sram_clock_offset]} { set planned_offsets $sram_clock_offset } else { set planned_offsets {} }
lappend lines ""
lappend lines [format "%-47s %-4s %-5s %-4s  %-30s  %-30s %7s %5s" "" "" "" "" \
    "--------------- slow -----------" "--------------- fast -----------" "" ""]
lappend lines [format "%-47s %-4s %-5s %-4s  %7s %7s %6s %7s  %7s %7s %6s %7s %7s %5s  %s" \
    macro port class nets func bist diff offset func bist diff offset planned regs verdict]
lappend lines [format "%-47s %-4s %-5s %-4s  %7s %7s %6s %7s  %7s %7s %6s %7s %7s %5s" \
    "" "" "" "" ns ns ps ns ns ns ps ns ns ""]
set instances {}
dict for {key measured} $srams {
    lassign $key inst port
    dict set instances $inst 1
    set problems {}
    set columns {}
    set class [lindex [dict values $measured] 0 0]
    set nets -
    set regs -
    foreach corner {slow fast} {
        if {![dict exists $measured $corner]} {
            lappend problems "not measured at $corner"
            lappend columns - - - -
            continue
        }
        lassign [dict get $measured $corner] class functional_status functional_net functional \
            bist_status bist_net bist basis count mean
        set pin_problems {}
        if {$functional_status ne "ok"} { lappend pin_problems "${port}_CLK $functional_status" }
        if {$bist_status ne "ok"} { lappend pin_problems "${port}_BIST_CLK $bist_status" }
        if {[llength $pin_problems]} { lappend problems "[join $pin_problems {, }] at $corner" }
        if {$functional_net ne "-" && $bist_net ne "-"} {
            set nets [expr {$functional_net eq $bist_net ? "one" : "two"}]
        }
        set diff -
        if {$functional ne "-" && $bist ne "-"} {
            set diff [expr {$bist - $functional}]
            if {abs($diff) > $sram_pin_limit} {
                lappend problems [format "functional and BIST clock %.1f ps apart at %s" [expr {1000 * abs($diff)}] $corner]
            }
        }
        set offset -
        if {!$count} {
            lappend problems "no $basis registers at $corner"
        } elseif {$functional ne "-"} {
            set offset [expr {$mean - $functional}]
        }
        set regs [expr {$basis eq "launch" ? "$count*" : $count}]
        if {$diff ne "-"} { set diff [expr {1000 * $diff}] }
        lappend columns [figure $functional %.3f] [figure $bist %.3f] [figure $diff %.1f] [figure $offset %.3f]
    }
    set planned -
    if {[dict exists $planned_offsets $class]} { set planned [figure [dict get $planned_offsets $class] %.3f] }
    if {[llength $problems]} { lappend failures "sram $inst $port: [join $problems {, }]" }
    lappend lines [format "%-47s %-4s %-5s %-4s  %7s %7s %6s %7s  %7s %7s %6s %7s %7s %5s  %s" \
        $inst $port $class $nets {*}$columns $planned $regs \
        [expr {[llength $problems] ? "FAIL [join $problems {, }]" : "pass"}]]
}
if {"func" ni $modes} {
    lappend failures "sram: function mode not measured"
} elseif {[dict size $instances] != $sram_macros} {
    lappend failures "sram: found [dict size $instances] of $sram_macros macros"
}
lappend lines ""
lappend lines "Function mode. func, bist: rising arrival at the port's functional and BIST clock pins from the"
lappend lines [format "clock's source; diff: BIST minus functional, at most %.0f ps at either corner; nets: whether" \
    [expr {1000 * $sram_pin_limit}]]
lappend lines "both pins hang on one clock net. offset: mean arrival at the registers that capture the port's"
lappend lines "read data minus arrival at its functional pin, so positive when the macro is clocked early; for"
lappend lines "a port that only writes (regs marked *) the registers that launch its inputs stand in. planned:"
lappend lines "sram_clock_offset of the flow settings for the macro's class."

foreach failure $failures { lappend lines "FAIL $failure" }

set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "clock_report: [expr {[llength $failures] ? "[llength $failures] failures" : "pass"}], table in $report_file"
exit [expr {[llength $failures] ? 1 : 0}]

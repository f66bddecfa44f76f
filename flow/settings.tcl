# Neva-FEP layout settings, by stage

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# design and paths
set top neva_fep
set netlist [setting NETLIST build/synth/neva_fep.v]
set sdc_files [setting SDC_FILES constraints/func.sdc]
set layout_dir [setting LAYOUT_DIR build/layout]
set threads [setting THREADS 8]

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters { lappend lef_files $sram_dir/lef/$master.lef }

set lib_files(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set lib_files(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
set lib_files(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $sram_masters {
    lappend lib_files(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend lib_files(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
    # The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
    lappend lib_files(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set die_width 3400
# seal ring and bond pad (70 + 70), then the 180 um pad cells
set pad_ring_depth 320
set core_margin 40
# Release 2.0 keeps the 1.x outline (core 361 rows, die 3,400 x 2,090 um), so
# that it drops into the same package and board. Its utilization falls as the
# feedback muxes go, and is reported, not restored.
set core_rows 361

# pads, west to east and south to north
set pad_order(south) {
    adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_data[11] adc_data[10]
    vdd vss
    adc_data[9] adc_data[8] adc_clk adc_sync
    adc_data[7] adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1] adc_data[0]
    iovdd iovss
    evt_clk evt_valid evt_data[7] evt_data[6]
    vdd vss
    evt_data[5] evt_data[4] evt_data[3] evt_data[2] evt_data[1] evt_data[0]
}
set pad_order(north) {
    iovdd iovss
    ccd_phase[11] ccd_phase[10] ccd_phase[9] ccd_phase[8] ccd_phase[7] ccd_phase[6]
    ccd_clk clk
    vdd vss
    ccd_phase[5] ccd_phase[4] ccd_phase[3] ccd_phase[2] ccd_phase[1] ccd_phase[0]
}
set pad_order(west) {
    iovdd iovss rst_n test_mode scan_en vdd vss spi_sck spi_cs_n spi_mosi spi_miso
}
set pad_order(east) {
    iovdd iovss frame_sync vdd vss overflow
}
set supply_pad_master(vdd) sg13g2_IOPadVdd
set supply_pad_master(vss) sg13g2_IOPadVss
set supply_pad_master(iovdd) sg13g2_IOPadIOVdd
set supply_pad_master(iovss) sg13g2_IOPadIOVss
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros
set macro_spacing 5
set macro_middle_gap 140
# height of the south pad band under the south macro row
set south_band 150
set macro_halo 10
# placement density allowed in the channels between the macro groups
set channel_density 50

# power grid
set ring_width 10
set ring_spacing 5
set ring_offset 4
set tm2_strap_width 10
set tm2_strap_spacing 5
set tm2_strap_pitch 150
set tm1_strap_width 4
set tm1_strap_spacing 4
set tm1_strap_pitch 100
set sram_strap_width 2
set sram_strap_pitch 15
set sram_strap_offset 4

# placement and repair
set signal_layers Metal2-TopMetal1
# Clock nets above the leaves go on the layers of least capacitance per um. On
# the extraction of the 1.1 layout the clock wires read 0.110 fF/um on Metal5,
# 0.111 on Metal4, 0.116 on Metal2, 0.127 on Metal3 and 0.158 on TopMetal1.
# TopMetal1 stays open for the few long runs near the root. Without it the
# routed tree had two more levels and 0.2 ns more insertion, for no less
# capacitance.
set clock_layers Metal4-TopMetal1
# The platform estimates clock wire at 2.49 ohm and 0.145 fF per um. The
# clock wires of 1.1 extract at 0.59 ohm (above the leaves) to 0.81 ohm (the
# leaves) and 0.122 to 0.135 fF per um. The tree and the estimates take the
# values of Metal4 and Metal5 instead (0.63 and 0.68 ohm, 0.166 and 0.086 fF,
# 0.126 fF on average), which come closer.
set clock_wire_layers {Metal4 Metal5}
set place_density 0.60
set timing_driven [setting TIMING_DRIVEN 1]
set setup_slack_margin 0.0
set scan_chains 8
# Radius, um, within which placement pulls the registers of each clock gate
# after global placement; 0 is off. At 150 um the 2.1 tree had 12% less wire
# and 11% fewer buffers, but the flood drew no less power and setup lost
# 0.07 ns, so it stays off (run record Layout of release 2.1).
set register_group_radius [setting REGISTER_GROUP_RADIUS 0]
set scan_band 120

# reset trees: the outputs of the reset synchronizers and the pipeline reset
set reset_roots {u_core.u_*_reset.u_bypass.u_mux u_core.u_pipe_reset_bypass.u_mux}
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_fanout 8
# drive resistance times load of a tree buffer at the slow corner, ns
set reset_drive_time 0.1
# signal wire estimate of the platform, pF per um
set reset_wire_capacitance 1.73e-4

# flop to scan twin
array set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# shared stage steps
proc read_libraries {} {
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::lib_files($corner) { read_liberty -corner $corner $lib }
    }
}

proc read_constraints {} {
    foreach sdc $::sdc_files { read_sdc $sdc }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layers $::clock_wire_layers
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    file mkdir $::layout_dir
    write_db $::layout_dir/$name.odb
    write_def $::layout_dir/$name.def
    # Netlist for the equivalence check: the physical-only cells have no function
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_* sg13g2_decap_*} $::layout_dir/$name.v
}

# The extraction counts the metal of a pad cell's pad pin as wire, about
# 1.5 pF on each port net, which the pad's Liberty already holds as pin
# capacitance. Sign-off does not annotate those nets, so the flow read input
# paths up to 3 ns slower than sign-off. This drops the ground capacitance
# at pad pins from the port nets' parasitics and reads them again. With
# "all", every other net is copied too, for the hand-off SPEF.
proc extract_for_timing {{spef ""} {nets ports}} {
    set raw $::layout_dir/extracted.spef
    extract_parasitics -for_timing
    write_spef $raw
    if {$spef eq ""} { set spef $::layout_dir/port_nets.spef }
    set dropped [drop_pad_pin_capacitance $raw $spef $nets]
    read_spef $spef
    file delete $raw
    puts [format "extraction: %d port nets without pad pin capacitance (%.3f pF taken off)" {*}$dropped]
}

proc drop_pad_pin_capacitance {raw spef nets} {
    set in [open $raw]
    set out [open $spef w]
    set header 1
    set block {}
    set port_nets 0
    set taken 0.0
    while {[gets $in line] >= 0} {
        if {$header} {
            if {[string match {\*D_NET *} $line]} {
                set header 0
            } else {
                puts $out $line
                continue
            }
        }
        if {$line eq "" && ![llength $block]} continue
        lappend block $line
        if {$line ne "*END"} continue

        # one net: pad pins are the instance pins of IO pad cells
        set is_port 0
        set pad_nodes {}
        foreach entry $block {
            if {[string match {\*P *} $entry]} { set is_port 1 }
            if {[regexp {^\*I (\S+) \S+ \*D sg13g2_IOPad} $entry -> node]} { lappend pad_nodes $node }
        }
        if {$is_port && [llength $pad_nodes]} {
            set kept {}
            set net_taken 0.0
            set section ""
            foreach entry $block {
                if {[string index $entry 0] eq "*"} { set section $entry }
                if {$section eq "*CAP" && [llength $entry] == 3 && [lindex $entry 1] in $pad_nodes} {
                    set net_taken [expr {$net_taken + [lindex $entry 2]}]
                    continue
                }
                lappend kept $entry
            }
            lassign [lindex $kept 0] keyword name total
            lset kept 0 [format "%s %s %g" $keyword $name [expr {max(0.0, $total - $net_taken)}]]
            puts $out [join $kept \n]\n
            incr port_nets
            set taken [expr {$taken + $net_taken}]
        } elseif {$nets eq "all"} {
            puts $out [join $block \n]\n
        }
        set block {}
    }
    close $in
    close $out
    return [list $port_nets $taken]
}

set_thread_count $threads

# timing modes
# Clock tree and later stages time the scan shift mode too, at the fast corner
# because the chains cross the clock domains and need their own hold repair,
# and at the slow corner for its setup. Memory BIST adds the paths into the
# SRAM BIST pins.
set timing_modes {
    shift constraints/shift.sdc {slow fast}
    bist constraints/bist.sdc {slow fast}
}

proc read_timing_modes {} {
    set_mode func
    read_constraints
    foreach {mode sdc corners} $::timing_modes {
        read_sdc -mode $mode $sdc
        set scenes [lmap scene [get_scenes] {get_name $scene}]
        foreach corner $corners {
            if {"${mode}_$corner" ni $scenes} {
                define_scene ${mode}_$corner -mode $mode -liberty $::lib_files($corner)
            }
        }
    }
    set_mode func
}

proc report_stage {name} {
    puts "stage $name"
    foreach {scene delay} {slow max slow min fast max fast min shift_slow max shift_fast min bist_slow max bist_fast min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        set total 0.0
        set count 0
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set total [expr {$total + [get_property $path slack]}]
            incr count
        }
        puts [format "  %-10s %s  worst %8.3f  TNS %10.3f  failing endpoints %d" $scene $delay $worst $total $count]
    }
    report_design_area
}

# Reset trees: sinks, buffers, levels and insertion from the synchronizer's
# output at the first scene, with the worst recovery and removal slack over
# all scenes. Returns one row a tree.
proc reset_tree_rows {} {
    set rows {}
    foreach pattern $::reset_roots {
        foreach inst [get_cells -quiet $pattern] {
            set driver [get_pins [get_full_name $inst]/X]
            set frontier [list [get_nets -of_objects $driver]]
            set buffers 0
            set levels 0
            set sinks {}
            while {[llength $frontier]} {
                set next {}
                foreach net $frontier {
                    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
                        set cell [get_cells -of_objects $pin]
                        if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
                            incr buffers
                            lappend next [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
                        } else {
                            lappend sinks $pin
                        }
                    }
                }
                if {[llength $next]} { incr levels }
                set frontier $next
            }
            set start [get_property $driver arrival_max_rise]
            set arrivals [lmap pin $sinks { expr {[get_property $pin arrival_max_rise] - $start} }]
            set slacks {}
            foreach delay {max min} {
                set worst ""
                foreach path [find_timing_paths -to $sinks -path_delay $delay -sort_by_slack] {
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                lappend slacks $worst
            }
            lappend rows [list [get_full_name $inst] [llength $sinks] $buffers $levels \
                              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] {*}$slacks]
        }
    }
    return $rows
}

proc report_reset_trees {} {
    puts [format "%-34s %6s %7s %6s %9s %9s %9s %9s" "reset tree" sinks buffers levels \
              "first ns" "last ns" recovery removal]
    foreach row [reset_tree_rows] {
        lassign $row name sinks buffers levels first last recovery removal
        puts [format "%-34s %6d %7d %6d %9.3f %9.3f %9.3f %9.3f" $name $sinks $buffers $levels \
                  $first $last $recovery $removal]
    }
}

# clock tree
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_leaf_buffer sg13g2_buf_4
# Liberty's fanout limit of 8 binds the clock nets too. Within 60 um a leaf
# found 3.8 registers on average, and 8 in three leaves of 1,900. Within 120
# um it finds 5.9 and a third of the leaves reach 8, and the tree's estimate
# had 35% fewer buffers and 6% less capacitance.
set cts_cluster_size 8
set cts_cluster_diameter 120
# Slew that the leaves aim at, slow corner. Against the libraries' own aim of
# 84 ps the tree's estimate had a quarter less skew, 0.1 ns less insertion
# and 1% less capacitance. Sign-off allows 150 ps at the typical corner,
# where the routed tree reads 69 ps.
set cts_max_slew 0.15
set cts_max_skew 0.15

# SRAM clock offsets, slow corner, ns (floorplan document, section SRAM clock
# offsets): how much earlier each macro class is clocked than the registers
# that capture its read data
set sram_clock_offset {fifo 0.65 bias 0.55 line 0.45}
set sram_clock_classes {fifo u_core.u_fifo.* bias u_core.g_bias* line u_core.g_lane*}
# Each branch is one of these buffers at the driver of a tree net. The nets
# whose arrival lies 0.08 to 0.6 ns ahead of the aim are ranked by a guess of
# the branch delay (0.18 ns and 0.2 ps per um to the macro), and the best
# trials are timed.
set sram_branch_buffers {sg13g2_buf_8 sg13g2_buf_16}
set sram_branch_trials 6
# A branch adds one load to its tree net, so a net at the fanout limit is no tap
set sram_branch_max_fanout 8
array set sram_branch_window {low 0.08 high 0.6}
set sram_branch_delay 0.18
set sram_branch_delay_per_um 0.0002
set setup_repair_margin 0.05
# Hold into the SRAMs needed 0.1 ns of margin at the fast corner, twice the
# flow's hold optimism against sign-off (see the ECO margin below).
set hold_slack_margin 0.1

# global route
set route_adjustments {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# fill and detailed route
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set droute_iterations 64
set route_seed 1

# ECO
# Extraction here is nominal, while sign-off scales capacitance by 1.12 at the
# slow corner and 0.88 at the fast one. On the signed-off layout that left the
# flow up to 0.215 ns optimistic on setup and 0.049 ns on hold, so the last
# repair keeps 0.25 ns of setup and 0.1 ns of hold in hand.
set eco_setup_margin 0.25

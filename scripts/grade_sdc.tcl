# Plain SDC of one speed grade and mode, for the hand-off views (tclsh)
#
#   tclsh scripts/grade_sdc.tcl MODE PERIOD_NS LEVEL RELEASE OUT
#
# The project's constraints are Tcl with the core period as their variable.
# They are run here in a child interpreter at the grade's period, with the
# clock trees built, and every constraint command is written out with its
# values as numbers: no variable, no condition and no source is left. The
# object queries are written back as they stand in the constraints.

if {[llength $argv] != 5} {
    puts stderr "usage: tclsh grade_sdc.tcl MODE PERIOD_NS LEVEL RELEASE OUT"
    exit 2
}
lassign $argv mode period level release out
set root [file normalize [file dirname [info script]]/..]
set constraints [file join $root constraints $mode.sdc]
if {![file readable $constraints]} {
    puts stderr "grade_sdc: no constraints for mode $mode ($constraints)"
    exit 1
}
if {![string is double -strict $period] || $period <= 0} {
    puts stderr "grade_sdc: bad core period '$period'"
    exit 1
}

# Object queries and the constraint commands that the project uses
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
             all_clocks all_inputs all_outputs all_registers current_design}
set commands {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
              set_case_analysis set_driving_cell set_load set_max_fanout set_timing_derate
              set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
              set_multicycle_path set_clock_groups set_clock_latency set_input_transition}

proc word {value} {
    if {[regexp {^\[.*\]$} $value]} { return $value }
    if {[regexp {^[-A-Za-z0-9_.*/:]+$} $value]} { return $value }
    return "{$value}"
}

proc query {name args} {
    set words [list $name]
    foreach value $args { lappend words [word $value] }
    return "\[[join $words { }]\]"
}

set lines {}
proc constraint {name args} {
    set words [list $name]
    foreach value $args { lappend words [word $value] }
    lappend ::lines [join $words { }]
    return ""
}

# The child reads the grade's period from the environment, as sign-off gives it
set child [interp create]
$child eval [list set ::env(CORE_PERIOD_NS) $period]
$child eval [list set ::clock_tree_built 1]
foreach name $queries { interp alias $child $name {} query $name }
foreach name $commands { interp alias $child $name {} constraint $name }
$child eval [list proc unknown {args} {error "grade_sdc: no such constraint command: [lindex $args 0]"}]

if {[catch {$child eval [list source $constraints]} message]} {
    puts stderr "grade_sdc: $constraints: $message"
    exit 1
}
foreach name {core_period crossing_bound} {
    if {![$child eval [list info exists ::$name]]} {
        puts stderr "grade_sdc: the constraints set no $name"
        exit 1
    }
}
set core_period [$child eval {set ::core_period}]
set crossing_bound [$child eval {set ::crossing_bound}]
if {$core_period != $period} {
    puts stderr "grade_sdc: the constraints ran at $core_period ns, not at $period ns"
    exit 1
}
if {![llength $lines]} {
    puts stderr "grade_sdc: $constraints gave no constraint"
    exit 1
}

set file [open $out.tmp w]
puts $file "# Neva-FEP release $release, level $level, mode $mode"
puts $file "# Speed grade of clk at $core_period ns in use, crossings bounded at $crossing_bound ns, clock trees built."
puts $file "# Written by scripts/grade_sdc.tcl from constraints/$mode.sdc; not to be edited."
puts $file ""
puts $file [join $lines \n]
close $file
file rename -force $out.tmp $out

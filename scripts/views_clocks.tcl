# Clocks and maximum delays of one hand-off SDC file, as the timer reads it
# with the final netlist (router, -exit)
#
# Writes one line a clock (name, period, rising and falling edge in ns,
# generated or not) and one line a maximum delay exception (its value), taken
# back from the timer by write_sdc. scripts/check_views.py holds them to the
# specification.
set root [file normalize [file dirname [info script]]/..]
source $root/flow/settings.tcl
set netlist_file [setting NETLIST_FILE $layout_dir/final.v]
set sdc_file [setting SDC_FILE ""]
set report_file [setting REPORT_FILE ""]
if {$sdc_file eq "" || $report_file eq ""} {
    puts stderr "views_clocks: give SDC_FILE and REPORT_FILE"
    exit 1
}
foreach file [list $netlist_file $sdc_file] {
    if {![file readable $file]} {
        puts stderr "views_clocks: cannot read $file"
        exit 1
    }
}

foreach lef $lef_files { read_lef $lef }
foreach lib $lib_files(slow) { read_liberty $lib }
read_verilog $netlist_file
link_design $top
# The project's constraints propagate the clocks only once the trees are
# built, as the views do
set ::clock_tree_built 1
read_sdc $sdc_file

set lines {}
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    lappend lines [format "clock\t%s\t%.6f\t%.6f\t%.6f\t%d" [get_name $clock] \
        [get_property $clock period] [expr {$rise * 1e9}] [expr {$fall * 1e9}] \
        [get_property $clock is_generated]]
}

# Each exception as the timer writes it back: one statement, its value last
set written [file rootname $report_file].written.sdc
write_sdc $written
set file [open $written]
set statement ""
while {[gets $file line] >= 0} {
    append statement [string trimright $line \\] " "
    if {[string index $line end] eq "\\"} { continue }
    if {[string match "set_max_delay *" $statement]} {
        regexp {(\S+)\s*$} $statement -> value
        lappend lines [format "max_delay\t%s" $value]
    }
    set statement ""
}
close $file

set file [open $report_file w]
puts $file [join $lines \n]
close $file
puts "views_clocks: [llength [all_clocks]] clocks from $sdc_file"

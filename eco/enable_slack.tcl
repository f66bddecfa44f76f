# Slack at the SRAM enable pins in every mode and corner, from a finished layout
source [file dirname [info script]]/../flow/settings.tcl

set report_file [setting REPORT_FILE $layout_dir/enable_slack.txt]

read_db $layout_dir/final.odb
read_libraries
set ::clock_tree_built 1
read_timing_modes
if {"shift_slow" ni [lmap scene [get_scenes] { get_name $scene }]} {
    define_scene shift_slow -mode shift -liberty $lib_files(slow)
}
read_spef $layout_dir/final_slow.spef

set checks {
    func  slow max  func  fast min
    shift slow max  shift fast min
    bist  slow max  bist  fast min
}
proc scene_name {mode corner} {
    expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

# macro enable pins, by query
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *MEN [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}

set channel [open $report_file w]
set header [format "%-62s" pin]
foreach {mode corner delay} $checks { append header [format " %17s" "$mode $corner [expr {$delay eq "max" ? "setup" : "hold"}]"] }
puts $channel $header
foreach {mode corner delay} $checks {
    set worst($mode,$corner,MEN) Inf
    set worst($mode,$corner,BIST_MEN) Inf
}
foreach pin [lsort $pins] {
    set line [format "%-62s" [string map {\\ {}} $pin]]
    set kind [expr {[string match *_BIST_MEN $pin] ? "BIST_MEN" : "MEN"}]
    foreach {mode corner delay} $checks {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $delay -scenes [scene_name $mode $corner]]
        if {[llength $paths]} {
            set slack [get_property [lindex $paths 0] slack]
            append line [format " %17.3f" $slack]
            set worst($mode,$corner,$kind) [expr {min($worst($mode,$corner,$kind), $slack)}]
        } else {
            append line [format " %17s" -]
        }
    }
    puts $channel $line
}
foreach kind {MEN BIST_MEN} {
    set line [format "%-62s" "worst $kind"]
    foreach {mode corner delay} $checks {
        set slack $worst($mode,$corner,$kind)
        if {$slack == Inf} {
            append line [format " %17s" -]
        } else {
            append line [format " %17.3f" $slack]
        }
    }
    puts $channel $line
}
close $channel
puts [exec cat $report_file]

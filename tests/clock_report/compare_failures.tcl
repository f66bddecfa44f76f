# Clock report of the faulted copy against that of the chip itself (tclsh)
if {[llength $argv] != 5} {
    puts "usage: compare_failures.tcl LAYOUT_REPORT STATUS COPY_REPORT STATUS 'MACRO PORT'"
    exit 2
}
lassign $argv layout_report layout_status copy_report copy_status port
set subject "sram $port"

# failures of one report by subject, checked against the report's exit status
proc failures {report status} {
    if {![file readable $report]} {
        puts "compare_failures: no report $report (exit status $status)"
        exit 1
    }
    set stream [open $report]
    set failures {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^FAIL (.+?): (.*)$} $line -> name problem]} { dict set failures $name $problem }
    }
    close $stream
    if {$status ni {0 1} || $status != ([dict size $failures] > 0)} {
        puts "compare_failures: $report has [dict size $failures] failures and exit status $status"
        exit 1
    }
    return $failures
}

set layout [failures $layout_report $layout_status]
set copy [failures $copy_report $copy_status]
set problems {}
if {[dict exists $layout $subject]} { lappend problems "the chip itself already fails on $port" }
if {![dict exists $copy $subject]} {
    lappend problems "the copy passes $port"
} elseif {![string match "*BIST clock * apart*" [dict get $copy $subject]]} {
    lappend problems "the copy fails $port for another reason: [dict get $copy $subject]"
}
foreach name [lsort [dict keys $copy]] {
    if {$name ne $subject && ![dict exists $layout $name]} {
        lappend problems "the copy also fails $name: [dict get $copy $name]"
    }
}
foreach name [lsort [dict keys $layout]] {
    if {![dict exists $copy $name]} { lappend problems "the copy passes $name, which the chip fails" }
}

puts "chip: [dict size $layout] failures, copy: [dict size $copy]"
if {[dict exists $copy $subject]} { puts "copy: FAIL $subject: [dict get $copy $subject]" }
foreach problem $problems { puts "compare_failures: $problem" }
puts "check-clocks-fault: [expr {[llength $problems] ? "FAIL" : "pass, the moved BIST clock pin fails its port alone"}]"
exit [expr {[llength $problems] ? 1 : 0}]

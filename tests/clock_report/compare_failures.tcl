# Clock report of a faulted copy against that of the chip itself (tclsh)
if {[llength $argv] < 8 || [llength $argv] % 2 != 0} {
    puts "usage: compare_failures.tcl TARGET SUMMARY CHIP_REPORT STATUS COPY_REPORT STATUS SUBJECT PATTERN ..."
    exit 2
}
set expected [lassign $argv target summary layout_report layout_status copy_report copy_status]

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
dict for {subject pattern} $expected {
    if {[dict exists $layout $subject]} { lappend problems "the chip itself already fails on $subject" }
    if {![dict exists $copy $subject]} {
        lappend problems "the copy passes $subject"
    } elseif {![string match $pattern [dict get $copy $subject]]} {
        lappend problems "the copy fails $subject for another reason: [dict get $copy $subject]"
    }
}
foreach name [lsort [dict keys $copy]] {
    if {![dict exists $expected $name] && ![dict exists $layout $name]} {
        lappend problems "the copy also fails $name: [dict get $copy $name]"
    }
}
foreach name [lsort [dict keys $layout]] {
    if {![dict exists $copy $name]} { lappend problems "the copy passes $name, which the chip fails" }
}

puts "chip: [dict size $layout] failures, copy: [dict size $copy]"
foreach subject [dict keys $expected] {
    if {[dict exists $copy $subject]} { puts "copy: FAIL $subject: [dict get $copy $subject]" }
}
foreach problem $problems { puts "compare_failures: $problem" }
puts "$target: [expr {[llength $problems] ? "FAIL" : "pass, $summary"}]"
exit [expr {[llength $problems] ? 1 : 0}]

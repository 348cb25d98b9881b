source flow/handoff_setup.tcl

# hand-off constraints alone
# They must time the layout without the clock arrival helper that the project SDC
# sources from the sign-off installation.
set handoff_sdc $::env(HANDOFF_SDC)
read_sdc $handoff_sdc
if {[namespace exists ::clock_arrival] || [llength [info commands at_mean_arrival]]} {
    error "$handoff_sdc loads the clock arrival helper"
}

# same slack as the project SDC
# Numbers are written to 0.1 fs, so anything over 0.01 ps is a real difference.
set figures [write_slack_figures $::env(FIGURES)]
set reference [dict create]
set stream [open $::env(REFERENCE)]
foreach line [split [string trimright [read $stream] \n] \n] {
    lassign [split $line \t] key value
    dict set reference $key $value
}
close $stream

set differences {}
set largest 0.0
foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
    if {![dict exists $reference $key] || ![dict exists $figures $key]} {
        lappend differences "$key: only in one of the two"
        continue
    }
    set expected [dict get $reference $key]
    set found [dict get $figures $key]
    if {$found eq $expected} {
        continue
    }
    if {[string is double -strict $expected] && [string is double -strict $found]
            && ![string match -nocase *inf* "$expected $found"]} {
        set difference [expr {abs($found - $expected)}]
        set largest [expr {max($largest, $difference)}]
        if {$difference <= 0.01} {
            continue
        }
    }
    lappend differences "$key: $found ps, project SDC $expected ps"
}
if {[llength $differences]} {
    puts "FAIL sdc check: [llength $differences] of [dict size $reference] figures differ"
    foreach difference [lrange $differences 0 9] {
        puts "  $difference"
    }
    exit 1
}
set summary "[file tail $handoff_sdc]: [dict size $figures] slack figures equal to the project SDC's at $process,\
    largest difference [format %.4f $largest] ps"
set stream [open $::env(SUMMARY) w]
puts $stream $summary
close $stream
puts "sdc check: $summary"

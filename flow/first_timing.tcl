# Setup timing of a routed database at SS in func, on its own extracted parasitics,
# against the constraints in SDC. Writes every endpoint below SLACK_MAX ps (0 unless
# given) with its start point.
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

report_tns
report_wns
report_worst_slack -max

set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set out [open $reports/first_timing_endpoints.txt w]
puts $out "slack_ps\tstartpoint\tendpoint\tlevels"
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $slack_max] {
    set levels [expr {[llength [get_property $path points]] / 2}]
    puts $out [format "%.1f\t%s\t%s\t%d" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $levels]
}
close $out

report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/first_timing_paths.txt

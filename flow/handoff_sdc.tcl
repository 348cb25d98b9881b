source flow/handoff_setup.tcl

# project constraints on the built tree, as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The port budgets count from the register nearest the mean clock arrival, and
# that register differs from corner to corner. Where its clock path is shared with
# a port's own register, the reconvergence credit moves the port's slack, so each
# corner gets a file of its own.
set handoff_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $handoff_sdc

set stream [open $handoff_sdc a]
puts $stream "\n# Port delays count from the clock arrival at their -reference_pin."
puts $stream "# Mean clock arrival at the registers of this layout at $process, in ps:"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $stream "#   $clock [format %.1f [mean_clock_arrival $clock]]"
}
close $stream

set figures [write_slack_figures $::env(FIGURES)]
puts "sdc: $handoff_sdc written, [dict size $figures] slack figures of the project SDC"

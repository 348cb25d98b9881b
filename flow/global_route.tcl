set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# first route and repair on its parasitics
# Without -allow_congestion the router stops the stage on any overflow.
global_route -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design_with_controls
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# the repaired placement routed again
global_route -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/6_global_route_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    > $reports/6_global_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_global_route_limits.txt
report_scenes "global route"

save_stage 6_global_route

# Detailed routing starts only with setup nearly met, since the router does not
# recover a large miss.
set worst [sta::worst_slack_cmd max]
if {$worst < [sta::time_ui_sta $least_routed_slack]} {
    error "route: worst setup slack [sta::format_time $worst 1] ps at global route, under $least_routed_slack ps"
}
puts "route: global route without overflow, worst setup slack [sta::format_time $worst 1] ps"

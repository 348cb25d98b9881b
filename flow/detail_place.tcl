source flow/setup.tcl
read_design
read_constraints
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# repair on placement parasitics, then legal places
estimate_parasitics -placement
repair_design_with_controls
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/4_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_limits.txt

save_stage 4_place
write_verilog $build/4_place.v

# routability
# A trial global route on the saved placement gives the overflow and the congestion
# report. Its guides are not kept.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -fields {fanout slew cap} > $reports/4_place_routed_setup.txt

set timing_corners {slow fast}
source flow/setup.tcl
read_design
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

# fill before the router, which then sees the decap cells' M1
filler_placement $fill_cells
global_connect
check_placement -verbose

# Guides are made again here, from the same placement and settings as the stage before.
global_route -congestion_report_file $reports/7_congestion.rpt

# Signals stay off M1, so that a metal-only respin can keep M1 and change V1 and above.
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $reports/7_route_drc.rpt -verbose 1

# antennas, which the router also cures as it goes
check_antennas -report_file $reports/7_route_antenna.rpt

# Extraction drops the router's patches, so the stage is saved before it.
save_stage 7_route

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/7_route.spef
read_spef $reports/7_route.spef
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout slew cap} \
    -format full_clock_expanded > $reports/7_route_setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 > $reports/7_route_hold.txt
report_scenes route
